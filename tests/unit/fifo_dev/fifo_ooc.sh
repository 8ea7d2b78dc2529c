#!/bin/sh
# usage: fifo_ooc.sh OUTPUT_FOLDER SEED WIDTH LOG2DEPTH MHZ [async_fifo|fifo_ooc]
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$1
seed=$2
width=$3
log2depth=$4
mhz=$5
top=${6:-async_fifo}
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "
read_verilog $root/rtl/sync_bits.v $root/rtl/reset_sync.v $root/rtl/async_fifo.v
read_verilog $root/tests/unit/fifo_dev/fifo_ooc.v
chparam -set WIDTH $width -set LOG2DEPTH $log2depth $top
synth_ecp5 -top $top -json $out/$top.json
tee -o $out/stat.txt stat -top $top
"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq "$mhz" \
    --json "$out/$top.json" --seed "$seed" --report "$out/report.json" \
    -l "$out/nextpnr.log" --quiet || true

grep "Max frequency for clock" "$out/nextpnr.log" | tail -n 2
