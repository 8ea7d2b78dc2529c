#!/bin/sh
# out-of-context synthesis and place and route of the register port, register file and occasion control
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/rtl-control/ooc}
seed=${SEED:-1}
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "
read_verilog -I$root/rtl/generated \
    $root/rtl/spi_slave.v $root/rtl/regfile.v $root/rtl/occasion_ctrl.v \
    $root/rtl/occasion_numbering.v $root/rtl/occasion_check.v $root/rtl/occasion_replay.v \
    $root/rtl/modinv839.v $here/control_block.v
synth_ecp5 -top control_block -json $out/control_block.json
tee -o $out/utilization.txt stat"

echo 'ctx.addClock("clk", 150)' > "$out/clock.py"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" \
    --json "$out/control_block.json" --pre-pack "$out/clock.py" \
    --report "$out/report.json" --log "$out/nextpnr.log" --quiet || true

python3 "$here/check_timing.py" "$out/report.json" clk 150
