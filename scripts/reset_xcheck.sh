#!/usr/bin/env bash
# Four-state reset simulation of wleq_slice in Icarus; RTL_ROOT selects another copy of the RTL
set -euo pipefail
root=${RTL_ROOT:-.}
out=${OUT:-build/reset_xcheck}
mkdir -p "$out"

files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open('design.json'))['files']))" "$root")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Specify blocks of the kit's cell models are not needed for a zero-delay run
iverilog -g2012 -gno-specify -o "$out/sim" -s wleq_reset_xcheck_tb \
  $files "$root/rtl/fakeram_256x128_model.sv" "$cells" tests/reset/wleq_reset_xcheck_tb.sv
vvp -n "$out/sim" | tee "$out/run.log"
grep -q "^RESET XCHECK PASS" "$out/run.log"
