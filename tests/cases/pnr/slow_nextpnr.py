#!/usr/bin/env python3
import sys
import time

log = sys.argv[sys.argv.index("--log") + 1]
with open(log, "w") as handle:
    handle.write("Info: Running main router loop...\n")
    handle.write("Info:     iter=1 wires=10 overused=4 overuse=4 tmgfail=2 archfail=NA\n")
    handle.write("Info:     iter=2 wires=12 overused=6 overuse=7 tmgfail=3 archfail=NA\n")
    handle.flush()
    time.sleep(60)
