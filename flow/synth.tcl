yosys -import

set offsets [expr {[info exists ::env(OFFSETS)] ? $::env(OFFSETS) : 21}]
set top prach_top
set out [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]

foreach file [lsort [glob rtl/*.v rtl/ecp5/*.v]] {
    read_verilog -Irtl/generated $file
}
hierarchy -top $top -chparam OFFSETS $offsets

synth_ecp5 -top $top -nowidelut -json $out/$top.json
tee -o $out/stat.txt stat -top $top
