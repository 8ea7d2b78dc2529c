#!/bin/sh
# usage: search_ooc.sh OUTPUT_FOLDER TOP [OFFSETS] [SEED]
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$1
top=$2
offsets=${3:-21}
seed=${4:-1}
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "
read_verilog -I$root/rtl/generated $root/rtl/profile_bank.v $root/rtl/zone_search.v
read_verilog $root/rtl/merge_report.v $root/rtl/search_array.v
chparam -set OFFSETS $offsets $top
synth_ecp5 -top $top -nowidelut -json $out/$top.json
tee -o $out/stat.txt stat -top $top
"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/$top.json" --out-of-context \
    --freq 150 --seed "$seed" --report "$out/report.json" -l "$out/nextpnr.log" --quiet
