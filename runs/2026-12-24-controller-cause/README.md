# Bisection of the occasion controller's move, `b7d0bc2` to `4720637`

The occasion controller was moved into the middle of the die by the
identity ROM (merge `41875ab`, branch commits `ec94da1` and `c5187d7`).
Every tested state without the ROM places the controller on the left, at
median column 41 to 44, with 0 to 203 of its cells in the block x 56 to 71,
y 56 to 63. Every state with the ROM bound where the floorplan puts it (row
82, or the middle of row 46) places the controller at column 48 to 57, with
595 to 1,214 cells in that block. The ROM alone on the netlist of
`b7d0bc2` (`fbee76b`) is enough to move it. The controller changes that the
margin record suspected (`be213a4`, `217af5a`, `fbb9318`) do not move it.
On the current main line, removing the ROM puts the controller back at
column 41 at both grids. The router gains from that at 21 offsets but not at
23.

## How the states were run

Each state was built in its own worktree with `make synth OFFSETS=21` and
the nextpnr input that its own `make pnr` uses (`prach_top_pnr.json` up to
`8c9774f`, `prach_top_primary.json` from `41875ab` on, stamped by
`flow/identity.py` with the commit of the worktree). Every commit in the
range has the same flags in `scripts/pnr_seeds.py`, and one run was made per
state on seed 3:

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json <input> --lpf constraints/prach.lpf
        --seed 3 --placer static --router router2 --tmg-ripup --pre-place flow/floorplan.py
        --pre-route dump_placement.py --write <dir>/routed.json --log <dir>/nextpnr.log

The `--pre-route` script writes every cell's name, type and bel location
before routing starts. It does not change the run: `b7d0bc2` and `4720637`
gave the router lines of the release record exactly (133 and 16 overused
wires at iterations 20 and 40 against 295 and 96). A watcher stopped each
run after router iteration 41, so no run finished routing and no clock
figure was taken. Because the watcher polls every 20 s, a log can run to
iteration 48.

"Controller" means every cell named `occasions.`, which is what the margin
record's table counts. The commit check is `occasions.commit_check.`, the
flash bridge `flash_update.`, the register bus `registers.`, the MDIO master
`management.` and the bin store `bin_memory.`. Columns and rows are the 5th
to 95th percentile of the bel locations, with the median in parentheses. The
measurement reproduces the record. On `b7d0bc2` the controller spans columns
26 to 64 (41) and rows 27 to 93 (72). On `4720637` it spans 33 to 73 (55)
and 27 to 92 (61). The commit check is at 44 and 67, the flash bridge at
(79, 48) and (27, 62), and the controller has 1,157 cells in the block
(the record gives a mean of 1,168 over four seeds).

## States

| State | Content |
| --- | --- |
| `b7d0bc2` | release 1.0 and 1.1 |
| `151f8a2` | merge of the link and Ethernet transmit fixes (`12e3982`, `6512f7e`, `647ac0f`) |
| `be213a4` | branch of `8c9774f` on the RTL of `b7d0bc2`: `632e0e4` window ring flag, `3b3db15` banked emission queues, `be213a4` registered field mask page |
| `fbb9318` | the same branch further on: `217af5a` delayed record writes, `fbb9318` early mask terms |
| `50b57d3` | the same branch further on: `c93c836` one-carry modular inverse, `50b57d3` local engine busy test |
| `8c9774f` | merge of the whole branch (adds `58a4d89` bin store copies, `13a6c36` delay-line write data) |
| `8c9774f` + fix | file mix: `8c9774f` with `rtl/bin_store.v` of `6e25f81` (the select fix only) |
| `ec94da1` | identity ROM unbound; placement refused, see below |
| `fbee76b` | identity branch on the RTL of `b7d0bc2`, ROM bound to row 82 (same RTL, flow and Makefile as `c5187d7`) |
| `fbee76b` + row 46 | file mix: `fbee76b` with `flow/floorplan.py` of `f8a1363` (ROM in the middle of row 46) |
| `41875ab` | merge of the identity branch into `8c9774f` |
| `6e25f81` | bin store select fix, the first state with both merges and no barrel shifters |
| `f8a1363` | engine and merge clears (`ba7df3b`), ROM moved to row 46 |
| `22472c7` | branch of `330ca10` on the RTL of `f8a1363`: window ring count cleared while idle |
| `aea9d3e` | the same branch further on: merge sums the scaled offset over two states |
| `330ca10` | merge of that branch (`89130ee` split key compares) |
| `f25d1c5` | merge of the flash bridge input registers and registered receive events (`c58041c`, `a098915`) |
| `4720637` | release 1.2 (adds `abdabe4`) |

`8c9774f` and `41875ab` carry the 272-bit barrel shifters of `58a4d89`,
which `6e25f81` removed. They synthesize to 47,254 and 47,310 LUT4 and 121
multipliers, against 38,356 and 109 on `b7d0bc2`. Their annealed wire length
is 648k and 636k against 536k. At iterations 6 and 7 the router still had
22,000 to 26,000 overused wires and about 25,000 failing arcs, and the runs
were stopped there. Their placements are shown below but not used. The file mix
`8c9774f` + fix stands in for `8c9774f`.

## Placement and overuse, 21 offsets, seed 3

| State | Controller columns | rows | Commit check columns | rows | Controller cells in x 56-71, y 56-63 | Overuse at 20 | at 40 | Annealed wire length (k) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `b7d0bc2` | 26-64 (41) | 27-93 (72) | 32-53 (44) | 26-78 (54) | 0 | 133 | 16 | 536 |
| `151f8a2` | 28-65 (41) | 28-92 (73) | 34-57 (46) | 25-78 (61) | 184 | 139 | 24 | 537 |
| `be213a4` | 27-64 (44) | 28-92 (73) | 32-56 (47) | 26-78 (59) | 64 | 121 | 23 | 534 |
| `fbb9318` | 25-64 (43) | 27-93 (74) | 32-57 (49) | 25-78 (61) | 86 | 154 | 29 | 543 |
| `50b57d3` | 26-64 (42) | 29-93 (73) | 33-55 (45) | 25-78 (56) | 25 | 166 | 15 | 540 |
| `8c9774f` (barrel shifters) | 31-87 (55) | 26-88 (50) | 58-91 (65) | 25-53 (35) | 127 | - | - | 648 |
| `8c9774f` + fix | 27-64 (42) | 27-93 (73) | 35-57 (46) | 24-77 (59) | 146 | 303 | 39 | 548 |
| `fbee76b` | 34-71 (54) | 27-91 (62) | 47-69 (62) | 25-68 (54) | 829 | 208 | 51 | 535 |
| `fbee76b` + row 46 | 27-70 (51) | 28-92 (59) | 44-70 (60) | 26-64 (52) | 719 | 210 | 42 | 531 |
| `41875ab` (barrel shifters) | 17-77 (46) | 25-88 (50) | 40-61 (46) | 20-55 (42) | 147 | - | - | 636 |
| `6e25f81` | 36-72 (52) | 27-92 (63) | 42-69 (61) | 25-66 (52) | 887 | 845 | 1,382 | 548 |
| `f8a1363` | 23-68 (48) | 27-92 (57) | 44-67 (56) | 26-62 (51) | 595 | 345 | 34 | 550 |
| `22472c7` | 30-74 (56) | 28-92 (60) | 52-75 (69) | 26-64 (52) | 1,137 | 280 | 52 | 544 |
| `aea9d3e` | 25-71 (55) | 28-92 (60) | 50-71 (65) | 27-63 (51) | 1,143 | 284 | 30 | 545 |
| `330ca10` | 29-74 (55) | 29-92 (60) | 51-74 (67) | 28-64 (52) | 1,119 | 281 | 54 | 550 |
| `f25d1c5` | 31-72 (54) | 28-92 (60) | 46-72 (65) | 26-63 (52) | 1,168 | 332 | 55 | 573 |
| `4720637` | 33-73 (55) | 27-92 (61) | 51-73 (67) | 25-64 (54) | 1,157 | 295 | 96 | 552 |

| State | Flash bridge columns | rows | Register bus columns | rows | MDIO master columns | rows | Bin store columns | rows |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `b7d0bc2` | 66-90 (79) | 37-54 (48) | 37-81 (61) | 6-51 (32) | 35-81 (70) | 31-44 (37) | 29-81 (60) | 66-87 (71) |
| `151f8a2` | 61-86 (77) | 37-55 (48) | 34-85 (57) | 6-51 (30) | 40-81 (71) | 23-42 (37) | 26-82 (60) | 67-88 (72) |
| `be213a4` | 60-82 (75) | 31-55 (41) | 36-85 (58) | 5-53 (29) | 39-78 (68) | 24-39 (30) | 24-85 (60) | 67-87 (72) |
| `fbb9318` | 28-84 (75) | 36-53 (45) | 37-81 (60) | 6-51 (30) | 35-79 (66) | 27-42 (39) | 31-81 (62) | 67-89 (72) |
| `50b57d3` | 59-88 (80) | 25-49 (32) | 37-85 (55) | 4-58 (28) | 43-78 (69) | 24-31 (26) | 31-106 (60) | 66-88 (73) |
| `8c9774f` (barrel shifters) | 6-38 (25) | 18-44 (39) | 27-80 (54) | 12-50 (29) | 8-33 (28) | 14-42 (29) | 38-78 (58) | 62-77 (72) |
| `8c9774f` + fix | 63-93 (85) | 25-52 (31) | 35-86 (57) | 6-49 (28) | 38-82 (68) | 19-32 (27) | 35-78 (61) | 64-85 (69) |
| `fbee76b` | 4-37 (29) | 73-92 (86) | 34-75 (50) | 5-85 (31) | 3-46 (38) | 45-87 (80) | 47-87 (61) | 67-90 (73) |
| `fbee76b` + row 46 | 8-54 (45) | 69-83 (76) | 39-74 (52) | 6-74 (31) | 4-62 (46) | 42-89 (76) | 26-84 (60) | 67-89 (72) |
| `41875ab` (barrel shifters) | 4-43 (36) | 66-87 (80) | 36-73 (50) | 11-76 (30) | 9-49 (40) | 43-92 (76) | 46-79 (61) | 60-88 (71) |
| `6e25f81` | 12-36 (26) | 72-89 (79) | 32-74 (51) | 6-78 (30) | 4-45 (39) | 48-80 (77) | 48-78 (62) | 66-79 (71) |
| `f8a1363` | 36-56 (44) | 66-83 (75) | 37-76 (54) | 6-74 (29) | 6-62 (46) | 41-77 (66) | 30-78 (60) | 65-85 (71) |
| `22472c7` | 12-41 (32) | 47-72 (64) | 39-74 (52) | 6-65 (30) | 21-55 (39) | 44-69 (59) | 30-78 (60) | 66-85 (71) |
| `aea9d3e` | 20-48 (37) | 50-80 (72) | 39-74 (50) | 6-67 (30) | 5-53 (41) | 47-75 (62) | 38-79 (60) | 66-88 (71) |
| `330ca10` | 24-48 (38) | 62-77 (69) | 38-72 (50) | 5-65 (30) | 14-58 (41) | 45-73 (62) | 36-78 (60) | 65-88 (69) |
| `f25d1c5` | 3-39 (30) | 59-75 (66) | 37-74 (51) | 6-65 (30) | 2-51 (38) | 47-69 (62) | 46-79 (59) | 65-84 (69) |
| `4720637` | 3-37 (27) | 49-68 (62) | 34-73 (51) | 5-61 (30) | 2-53 (35) | 42-64 (57) | 36-78 (59) | 66-80 (69) |

Router lines of the states that decide it:

    b7d0bc2          iter=20 wires=1373172 overused=133  tmgfail=0     iter=40 overused=16
    8c9774f + fix    iter=20 wires=1391069 overused=303  tmgfail=7     iter=40 overused=39
    fbee76b          iter=20 wires=1374899 overused=208  tmgfail=98    iter=40 overused=51
    6e25f81          iter=20 wires=1394503 overused=845  tmgfail=35    iter=40 overused=1382 tmgfail=433
    4720637          iter=20 wires=1392580 overused=295  tmgfail=0     iter=40 overused=96

## The isolated change

The identity ROM is a DP16KD that the floorplan binds to a fixed site: row 82
in `c5187d7` and the middle of row 46 (columns 62 to 64) from `f8a1363` on.
Its first commit, `ec94da1`, cannot be placed, because `flow/floorplan.py`
stops on an unbound block RAM (`floorplan: 1 blocks without a site, first
identity.rom`). The commits up to `1359a54` bind no ROM either (not run), so `fbee76b`,
which has the RTL and flow of `c5187d7`, is the first identity state that
places. On the netlist of `b7d0bc2` it moves the controller from column 41 to
54 and the commit check from 44 to 62. With the binding of `f8a1363` it moves
them to 51 and 60. The full `8c9774f` branch without the ROM (`8c9774f` + fix)
leaves them at 42 and 46.

`f8a1363` is the one state with the ROM that is only half moved (48). Its
successor `22472c7` only clears the window ring's sample count while idle,
yet it completes the move (56). The later commits add no cause: with the ROM
on row 46, the arrangement is close to a tipping point, and any small change
completes the move.

The controller's own connections did not change. Nets in the synthesized
netlist between the controller (every `occasions.` cell, with its commit
check, numbering, replay and inverses) and each other unit, by cell name,
were counted on `b7d0bc2` and on `fbee76b`:

| Other unit | `b7d0bc2` | `fbee76b` |
| --- | --- | --- |
| register bus | 242 | 242 |
| search | 277 | 277 |
| front end A, B | 166, 151 | 166, 151 |
| engines | 108 | 108 |
| capture | 101 | 101 |
| window rings | 54 | 54 |
| bin store | 13 | 13 |
| extraction | 7 | 7 |
| MDIO master | 2 | 2 |
| flash bridge, identity ROM | 0 | 0 |

The ROM adds 47 nets, all to the register bus. 15 address bits come from the
fourth address copy in `regfile`, and 32 read bits enter the OR
`flash_rdata | mdio_rdata | receive_rdata | identity_rdata` ahead of
`unit_word`. The flash bridge (184 nets to and from the register bus) and the
MDIO master (152 to and from the flash bridge) hang on the same unit bus.
Before the ROM, the register bus had one fixed cell, its EBR on row 22 at
column 62. The ROM is a second one, far below it. It stretches the 95th
percentile of the register bus's rows from 51 to between 74 and 85 (61 to 67
in the states after `f8a1363`). On row 82 the
ROM takes the flash bridge and MDIO master to the bottom-left, beside the
configuration pins (29, 86). On row 46 it takes them to the bottom-middle
(45, 76) and then to the left (27, 62 on `4720637`). The flash bridge then
fills the left of centre that the controller had used. The controller's only
fixed cell is its table EBR on row 22, so it is pushed right, over the bin
store's read buses. Moving the ROM from row 82 to row 46 (`f8a1363`) did not
undo this, because the middle of row 46 still lies below the register bus.

The controller accounts for only part of the rise in overuse. The ROM alone
raised it from 133 and 16 to 208 and 51 (`fbee76b`). The `8c9774f` branch
with the controller still on the left raised it to 303 and 39, most likely
through the bin store copies of `58a4d89`. The margin record's run B, with
the bin store of `b7d0bc2`, points the same way. Together, on `6e25f81`, the
router diverged (845 overused wires at 20 and 1,382 at 40).

## Fix and its test on the main line

The fix proposed is to take the identity words off a fixed site. The three
identity words (`0x0007` to `0x0009`) can be read from 32 kept LUT4 cells,
one per data bit, each a 16-entry ROM addressed by the field bits. The
`identity.` line would then be removed from `flow/floorplan.py`.
`flow/identity.py` would write the stamp into the LUT4 `INIT` parameters
instead of the DP16KD `INITVAL`, still after synthesis, so only place and
route follow a new commit. The placer then puts the 32 LUTs beside the
register bus, which keeps a single fixed cell as on `b7d0bc2`. The flash
image check, which reads the identity from block RAM contents through
ecpunpack, would have to read the LUT contents instead. This fix was not
built. Its placement effect was tested with the ROM removed
(`identity_rdata` tied to zero and the floorplan line dropped), which differs
from it by 32 LUTs near the register bus. Two other variants were tested
beside it. One binds the ROM right of the extraction memories (row 46,
columns 78 to 80). The other keeps the ROM and floorplan and registers the
identity word apart from the unit OR, in the `regfile` (`identity_word`,
ORed into `bus_rdata`).

All three variants were built on `ede0f3d`. The
baseline is seed 3 of the release 1.3 run of `0a0d30f`, which has the same
RTL and flow and a different identity stamp. Its placement was read from
that run's `routed.json` and its router lines from its log. It was not
rerun here, and run 12 of the closure record found that another stamp
places alike.

| Grid, variant | Controller columns | rows | Commit check columns | Controller cells in the block | Flash bridge | Register bus | MDIO master | Overuse at 20 | at 40 | Annealed wire length (k) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 21, release 1.3 | 29-73 (54) | 28-92 (60) | 47-73 (65) | 1,146 | 34, 65 | 51, 30 | 38, 57 | 326 | 43 | 555 |
| 21, no ROM | 27-67 (41) | 27-92 (73) | 35-55 (43) | 69 | 76, 41 | 56, 29 | 68, 30 | 180 | 26 | 540 |
| 21, ROM at row 46, columns 78 to 80 | 26-59 (41) | 28-92 (64) | 38-57 (47) | 74 | 92, 49 | 63, 32 | 79, 45 | 407 | 204 | 540 |
| 21, identity word apart | 32-73 (57) | 28-92 (60) | 52-72 (65) | 1,183 | 32, 75 | 50, 30 | 40, 66 | 269 | 41 | 561 |
| 23, release 1.3 | 30-72 (54) | 27-92 (60) | 48-71 (65) | 1,214 | 21, 51 | 52, 31 | 33, 51 | 270 | 36 | 556 |
| 23, no ROM | 27-61 (41) | 27-92 (72) | 27-54 (45) | 203 | 73, 41 | 56, 30 | 65, 38 | 336 | 84 | 562 |
| 23, ROM at row 46, columns 78 to 80 | 25-58 (40) | 27-92 (56) | 36-56 (46) | 86 | 92, 50 | 64, 36 | 82, 47 | 1,461 | 3,134 | 555 |

Unit positions are median column and row. The bin store sits at columns 60
to 62 and rows 69 to 71 in every variant.

    21 release 1.3   iter=20 wires=1393752 overused=326   iter=40 wires=1394943 overused=43
    21 no ROM        iter=20 wires=1388107 overused=180   iter=40 wires=1388683 overused=26
    23 release 1.3   iter=20 wires=1424875 overused=270   iter=40 wires=1425949 overused=36
    23 no ROM        iter=20 wires=1428033 overused=336   iter=40 wires=1430271 overused=84 tmgfail=61
    23 ROM right     iter=20 wires=1433699 overused=1461  iter=40 wires=1453618 overused=3134 tmgfail=929

Without the ROM, the control cluster returns to the arrangement of
`b7d0bc2` at both grids. The flash bridge and MDIO master go back right of
centre, and the controller goes back to column 41. At 21 offsets the
router's overuse falls by 45% at iteration 20 and by 40% at iteration 40.
At 23 offsets it is higher than on the release's committed seed (336 and 84
against 270 and 36). Run 12 of the closure record saw the same thing, when
a region holding the controller left routed at 21 offsets and diverged at
23. So the controller's place is not the whole of the congestion at 23
offsets, and the bin store copies and the four extra profile memories remain
in the middle. Binding the ROM further right takes the register bus cluster
over the extraction and link B side and is worse at both grids. Registering
the identity word apart changes nothing, because the pull comes from the
ROM's nets to the register bus and not from the shared OR alone.

## Not run or not checked

- Only seed 3 was run, and the bisection only at 21 offsets. No run finished
  routing, so there are no clock figures, no wire use per tile and no timing
  endpoints. The 23-offset comparison of the fix rests on one seed, and that
  baseline seed is the release's committed one, chosen as the best of four.
- The LUT4 identity ROM was neither written nor placed. The test without
  the ROM stands in for it. No file mix was simulated or linted through the
  unit benches, although `verilator --lint-only` passed on the
  identity-word-apart variant. That variant's `regfile` port is not wired in
  `tests/unit/control_dev/control_block.v`. Its 23-offset run was stopped
  during synthesis once the 21-offset placement showed no change.
- `ec94da1` to `1359a54` could not be placed (floorplan error above), so the
  ROM and its binding were not separated. The first commit that places has
  both.
- `632e0e4`, `3b3db15`, `217af5a` and `c93c836` were tested only together
  with their successors on the branch, and `58a4d89` and `13a6c36` only
  inside the `8c9774f` + fix mix. The share of the bin store copies in the
  overuse is inferred, not isolated.
- The main-line figures above are for `ede0f3d`. The commits after it
  change the occasion control, register file, flash bridge, bin store and
  resets, so the figures must be repeated on the current commit.

The placement dump, the measuring scripts, the logs and the file-mix
patches were scratch work and are not in the repository.
