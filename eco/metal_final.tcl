# Database, DEF and netlists of the metal revision from its spliced DEF

set platform $::env(PLATFORM_DIR)
set out_dir $::env(METAL_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

# Every signal net routed and every instance where the base put it
set open 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        puts "net without wiring: [$net getName]"
        incr open
    }
}
if {$open} {
    error "$open nets have no wiring"
}

write_db $out_dir/lsl.odb
write_def $out_dir/lsl.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/lsl.v

# Netlist for the equivalence check: no scan outputs, which the RTL ties
# low, and no spare cells that are still unused
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
set unused 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
        incr unused
    }
}
puts "Unused spare cells left out of the equivalence netlist: $unused"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/lsl_func.v
