# Every supply net reaches every cell and macro pin
foreach net {VDD VSS} {
    check_power_grid -net $net
}
