#!/usr/bin/env bash
# Packages that the build and the checks use beyond the machine image
set -euo pipefail

need=()
command -v make >/dev/null || need+=(make)
command -v python3 >/dev/null || need+=(python3)
if [ ${#need[@]} -gt 0 ]; then
    apt-get update
    apt-get install -y "${need[@]}"
fi

for tool in signoff verilator yosys openroad; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool" >&2
        exit 1
    fi
done
