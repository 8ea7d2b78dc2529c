#!/bin/sh
# usage: mac_ooc.sh OUTPUT_FOLDER SEED mac_tx_ooc|mac_path_ooc
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$1
seed=$2
top=$3
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "
read_verilog $root/rtl/sync_bits.v $root/rtl/reset_sync.v $root/rtl/async_fifo.v
read_verilog $root/rtl/crc32_d8.v $root/rtl/eth_tx.v $root/rtl/rgmii_tx.v $root/rtl/report_path.v
read_verilog $root/tests/unit/mac_dev/mac_ooc.v
synth_ecp5 -top $top -nowidelut -json $out/$top.json
tee -o $out/stat.txt stat -top $top
"

# transmit pins on their frozen sites, harness pins on free sites of bank 0
{
    echo 'FREQUENCY PORT "clk" 166 MHz;'
    echo 'FREQUENCY PORT "clk90" 166 MHz;'
    grep -E '"rgmii_(txc|tx_ctl|txd)' "$root/constraints/prach.lpf"
    echo 'LOCATE COMP "clk" SITE "A2";'
    echo 'LOCATE COMP "clk90" SITE "A3";'
    echo 'LOCATE COMP "rst" SITE "A4";'
    echo 'LOCATE COMP "load_enable" SITE "A8";'
    echo 'LOCATE COMP "load_data" SITE "B7";'
    echo 'LOCATE COMP "handshakes[0]" SITE "B8";'
    echo 'LOCATE COMP "handshakes[1]" SITE "C7";'
    echo 'LOCATE COMP "handshakes[2]" SITE "C8";'
    echo 'LOCATE COMP "handshakes[3]" SITE "D7";'
    ports="clk clk90 rst load_enable load_data handshakes[0] handshakes[1] handshakes[2] handshakes[3]"
    if [ "$top" = mac_path_ooc ]; then
        echo 'FREQUENCY PORT "dsp_clk" 150 MHz;'
        echo 'LOCATE COMP "dsp_clk" SITE "A5";'
        echo 'LOCATE COMP "dsp_rst" SITE "A7";'
        echo 'LOCATE COMP "dsp_observe" SITE "D8";'
        ports="$ports dsp_clk dsp_rst dsp_observe"
    fi
    for port in $ports; do
        echo "IOBUF PORT \"$port\" IO_TYPE=LVCMOS33;"
    done
} > "$out/$top.lpf"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/$top.json" \
    --lpf "$out/$top.lpf" --seed "$seed" --report "$out/report.json" \
    -l "$out/nextpnr.log" --quiet
