#!/usr/bin/env bash
# Link port structure of the synthesized top: usage check_ports.sh BUILD_DIR [NETLIST]
# Without a netlist, the top's RTL is synthesized to generic gates with the kit's register types. A netlist of kit
# cells (the flow's 1_2_yosys.v or later) is read with the kit's Liberty for the cells' pin directions.
set -euo pipefail
cd "$(dirname "$0")/../.."
build=${1:?usage: check_ports.sh BUILD_DIR [NETLIST]}
netlist=${2:-}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
[ -d "$platform" ] || { echo "link ports: FAIL, no ASAP7 platform at $platform"; exit 1; }
mkdir -p "$build"

if [ -n "$netlist" ]; then
  libraries=""
  for library in "$platform"/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib* "$platform"/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_*.lib* \
                 "$platform"/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib* "$platform"/lib/NLDM/fake*.lib; do
    libraries+="read_liberty -lib -ignore_miss_func -ignore_miss_dir $library; "
  done
  yosys -q -l "$build/read.log" -p "$libraries read_verilog $netlist; hierarchy -top emt_top; setattr -mod -unset keep_hierarchy; flatten; write_json $build/netlist.json"
  netlist=$build/netlist.json
else
  netlist=$build/emt_top_generic.json
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

  # The kit has no register with a synchronous reset or an enable, so those become logic in front of a plain flop.
  yosys -q -l "$build/synth.log" -p "
    read_liberty -lib $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -lib $platform/lib/NLDM/fakeregfile_128x64.lib
    read_slang --top emt_top --ignore-assertions --blackboxed-module emt_tile $files
    hierarchy -top emt_top
    synth -top emt_top -flatten
    dfflegalize -cell \$_DFF_P_ 01 -cell \$_DLATCH_N_ 01 -cell \$_DLATCH_P_ 01
    opt_clean
    tee -o $build/stat.txt stat
    write_json $netlist
  "
fi

python3 scripts/link_ports/check_netlist.py "$netlist" | tee "$build/link_ports.txt"
