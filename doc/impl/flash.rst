Configuration flash
-------------------

``flash_bridge`` runs in ``dsp_clk``, decodes 0x0500 to 0x0508 and 0x0540
to 0x057F from the register bus, and drives the flash pins directly, with the
flash clock leaving through USRMCLK. Its ports are listed below.

=================  =====  ===  ==============================================
Port               Width  Dir  Meaning
=================  =====  ===  ==============================================
``clk``            1      in   ``dsp_clk``
``rst``            1      in   ``dsp_rst``, asserted asynchronously
``bus_addr``       15     in   register bus address
``bus_wdata``      32     in   register bus write data
``bus_we``         1      in   write strobe
``bus_re``         1      in   read strobe
``unit_rdata``     32     out  read data, ORed into the register file
``command_done``   1      out  event for ``IRQ_STATUS`` bit 7
``flash_cs_n``     1      out  to the pin
``flash_clk``      1      out  to ``USRMCLKI``
``flash_mosi``     1      out  to the pin
``flash_miso``     1      in   from the pin
=================  =====  ===  ==============================================

The parameters ``SLOT_FIRST`` and ``SLOT_LAST`` (0x000000 and 0x7FFFFF) are
the writable range. The image scripts read them from the RTL, so the bounds
are written once.

``USRMCLKTS`` is driven by ``dsp_rst`` rather than tied low. A constant is
accepted by the Trellis flow, but the vendor's *ECP5 and ECP5-5G sysCONFIG
Usage Guide* asks for a signal on that input, and the reset keeps the clock
pad released while the bridge is in reset.

Operation
~~~~~~~~~

Writes are registered at the input of the bridge and decoded a cycle later,
because the bus copy comes from the register file beside the host port, on
the far side of the die from the flash pins. The long route therefore ends on
flops rather than on the enables of the host registers. Writes keep their
order and spacing, but a read sees the effect of a write a cycle later than
before, and a command shows as busy in ``FLASH_STATUS`` only to a read three
or more cycles after its write strobe. The host port cannot come that close,
because the next frame needs 16 address bits of at least two cycles each
before its strobe.

A write to ``FLASH_COMMAND`` or ``CRC_START`` is judged one cycle after it is
decoded, against rule flags that are registered every cycle from ``FLASH_ADDRESS``,
``FLASH_LENGTH`` and ``CRC_LENGTH``. A register written in the cycle before
the command still reaches the flags in time, and the address comparisons stay
out of the command path. An accepted command copies the address and the
length and waits until the select has been high for 9 cycles. It then shifts
the opcode, the address and the data with 8 ``dsp_clk`` cycles per bit. The
clock rises in phase 4 of the bit and falls in phase 0, MOSI moves in phase
1, and MISO is registered on the edge that raises the clock. The select rises
two cycles after the last falling edge, and ``command_done`` follows a cycle
later.

The data buffer is 64 words of distributed RAM with byte write enables, held
in two identical copies (64 ``TRELLIS_DPR16X4``). Both copies take every
write. The host copy is read straight from the bus address, so no address
multiplexer lies on the host read path, and the fetch copy serves a page
program without waiting for host reads. A 64-cycle sweep clears the buffer
after every reset, and host reads return zero during the sweep. A host write
during the sweep takes the port and its word is then skipped by the sweep, so
an access in the first cycle after a reset is kept. Host writes reach the RAM
through two register stages, and a read takes a byte that is still in those
stages. A page program fetches the next word at least 60 cycles before the
byte is needed. Received bytes are
written from registers a cycle after their last bit, which keeps the RAM
write port off the shift logic.

Reset
~~~~~

``dsp_rst`` comes from a ``reset_sync`` that asserts asynchronously, also
when the ``dsp_clk`` PLL loses lock and the clock may stop. The registers of
the bridge use synchronous resets, so the pins are gated with the reset
itself: ``flash_cs_n`` is ``cs_n_q | rst``, and ``flash_clk`` and
``flash_mosi`` are ANDed with ``~rst``. The select therefore rises as soon as
the reset does, and the registers hold their idle values by the time it is
released. The reset is the output of the bridge's own reset flop, so the
gated outputs do not glitch.

Flash layout and fallback
~~~~~~~~~~~~~~~~~~~~~~~~~

The primary image sits at address 0 and the slot has no boot jump of its
own. The device loads from address 0 at power-up and falls back through a
jump at the end of the flash, so a jump at 0 leading to the primary image is
not the dual-boot arrangement. Neither ecppack nor ecpmulti can write a
bitstream that holds only a jump at 0 either (``ecppack --bootaddr`` sets the
address for the next ``PROGRAMN`` or refresh, not for power-up).

========  =======================  ==========================================
Address   Content                  Written by
========  =======================  ==========================================
0x000000  primary image            ``ecppack --bootaddr 0x000000``
0x800000  golden image             ``ecppack --bootaddr 0x000000``
0xFFFF00  jump to 0x800000         ecpmulti (only this sector is kept)
========  =======================  ==========================================

Each bitstream starts 256 bytes after its address. Both images carry boot
address 0, so ``PROGRAMN`` or a refresh tries the primary image again. This
ecpmulti needs at least one alternate image besides the golden one and sets
the boot address of every image to the next, which would send ``PROGRAMN``
from the primary to the golden image. ``scripts/flash_image.py`` therefore
packs both images itself and keeps only the jump from an ecpmulti run. The
full design's bitstream is 2,229,065 bytes (seed 3 at 21 offsets), so the
8 MB slot and the 7.9 MB golden range both leave room for growth.

The vendor's technical note *LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G
Dual Boot and Multiple Boot Feature*, section *Introduction*, describes the
fallback: when the primary pattern is corrupted, the device loads the golden
pattern, which is kept in sectors locked by the flash's own sector
protection. The position of the jump in the last 256 bytes follows ecpmulti
and the vendor's deployment tool, and the memory map of that note was not
checked against it. The fallback has not been exercised, because it needs a
board. Until it is, a blank or corrupt primary image leading to the golden
image is a documented behaviour of the device, not a verified one.

``scripts/check_flash_image.py`` checks a built image. The primary bitstream
must start in the first kilobyte of the slot, and the golden bitstream in the
first kilobyte of its range. The jump must point at the golden image, there
must be no second bitstream in either range, and no data may cross from one
range into the next. The writable range read from the RTL must lie outside
the golden image and the jump sector. The check then unpacks both bitstreams
with ecpunpack and reads the identity of each from the block RAM that carries
the identity mark (below). It refuses two identical bitstreams, two equal
identities, a golden image at 0 or a primary image at 0x800000, grids that
differ, and with ``--grid`` a grid other than the one given.

``tests/test_flash_image.py`` builds a test design with the identity ROM
(``tests/cases/flash/blink.v``) under three identities and runs the check on
the good image and on twelve bad ones: jump pointing elsewhere, golden image
moved into the slot, primary, golden image or jump missing, primary running
into the golden range, a slot widened in the RTL, one bitstream in both
places, kinds swapped, grids 21 and 23, a grid other than the build's, and a
golden image without the mark. It also compares the routed configurations
of the three stamps, which must be equal outside the block RAM contents. It
takes about three minutes, most of it in ecpunpack.

Image identity
~~~~~~~~~~~~~~

The primary and golden images are one netlist with two identities. The
identity registers (``VERSION``, ``SOURCE`` and ``IMAGE``) are read from one
DP16KD, ``identity.rom`` in ``rtl/ecp5/identity_rom.v``, whose contents are
the only difference between the two. The RTL instantiates it with zero
identity words, so synthesis gives the same logic for every commit, image
kind and dirty state, and ``flow/identity.py`` writes the words into the
cell's ``INITVAL_01`` (low halves) and ``INITVAL_03`` (high halves) after the
local constants step. A new commit therefore repeats only the stamp and
place and route, not synthesis.

==========  ===============================================================
Row         Content
==========  ===============================================================
0x01        low 16 bits of the words at register addresses 0x0000 to
            0x000F, in words 16 to 31 of port A (zero except 0x0007 to
            0x0009)
0x03        high 16 bits of the same words, in words 48 to 63 of port B
0x3F        ``PRACH ID`` in words 1,020 to 1,023, the mark by which the
            stamp and the flash check find the cell
==========  ===============================================================

Both ports run at 18 bits. The ROM takes the address from a fourth bus copy
in ``regfile`` and selects row 0x01 or 0x03 only while the address lies in
0x0000 to 0x000F, so every other address reads zero. Its output register
gives the word two cycles after the read strobe with 0.7 ns clock to output,
the same timing as the other register units, and the word joins their OR in
one LUT. The regfile's own read path is unchanged, and 0x0007 to 0x0009 miss
every select of the regfile. The cell is bound to the middle of row 46
(columns 62 to 64, ahead of the extraction memories), because row 22 beside
the control logic is full at both grids. On row 82 the placer drew the bus
copy, the regfile's read OR, the flash bridge and the receive counters
toward the bottom edge, and the routed ``eth_rx_clk`` fell to 91 to
113 MHz (``runs/2026-12-23-closure/``). At 21
offsets the ROM, its bus copy and address compare add one DP16KD, 15
flip-flops and 43 LUT4 to the synthesized netlist (152, 58,986 and 38,399,
against 151, 58,971 and 38,356 without it, Yosys statistics of ``ec94da1``
and ``9e1bf1f``).

The stamp runs as the stage ``identity-OFFSETS-KIND`` of ``scripts/stage.py``
with the commit and dirty flag on its command line, so a change of either
redoes it. ``flow/identity.py source`` takes the commit from
``git rev-parse HEAD`` and the dirty flag from ``git status --porcelain``,
which counts untracked files outside ``build/``. Without git it warns and
gives commit 0 with the dirty flag. The release number is ``RELEASE`` in the
``Makefile``. Each stamped netlist has a record beside it
(``prach_top_primary.identity.json``) with the words and the cell name.

``make golden`` routes the golden netlist with ``scripts/pnr_seeds.py`` on
the committed seed (``FLASH_SEED``, the first of ``SEEDS``) with the same
options as ``make pnr``, and judges that seed alone (``--committed-only``).
``make flash-image`` runs it, packs the primary image of ``make pnr`` and the
golden image, and checks the result with ``--grid OFFSETS``. The release
targets run ``golden`` beside ``pnr``.

nextpnr does not read the ROM's contents, so both stamps give one placement
and one routing. On seed 3 at 21 offsets every cell and net of the two runs
matched, the textual configurations differed only in the ROM's
``.bram_init`` and the routed delays and clock figures were equal
(``runs/2026-12-23-identity-stamps.md``). The golden build therefore meets
timing exactly when the primary build on the same seed does.

Block protection
~~~~~~~~~~~~~~~~

The protected ranges are the upper half of the flash, 0x800000 to 0xFFFFFF,
which is the golden image and the jump sector. On the assumed part the block
protect bits, counted from the top of the array, offer the upper half as one
of their ranges (*assumed*). They are set by the production programmer after
the golden image and the jump are written. The bridge
refuses the status register write (0x01), so the host cannot lift the
protection. The status register protect bit together with the ``WP#`` pin
holds it against any other writer, and ``WP#`` is a board signal. The
protection and the bridge's whitelist cover the same range, so either one
alone keeps the golden image and the jump.

SPI timing
~~~~~~~~~~

``dsp_clk`` is 112.5 MHz (8.89 ns), so the flash clock runs at 14.06 MHz
with 35.6 ns high and 35.6 ns low. The part's figures below are those of a
typical 3.3 V 128 Mbit SPI NOR flash and are *assumed*.

======================================================  ==========
Contribution                                            ns
======================================================  ==========
clock launch to flash pin through USRMCLK (*assumed*)   10
board, each way (*assumed*)                             1
clock low to output valid, tCLQV (*assumed*)            7
MISO pad to capture flop (*assumed*)                    4
======================================================  ==========

MISO is captured 4 cycles (35.6 ns) after the falling edge is launched, and
it is valid after 10 + 1 + 7 + 1 + 4 = 23 ns, which leaves 12.6 ns of setup.
The flash holds its output until the next falling edge, which is launched 4
cycles after the capture, so hold needs no delay figure. MOSI is launched one
cycle after the falling edge, so it is set up 3 cycles (26.7 ns) before the
rising edge and held 5 cycles (44.4 ns) after it. With up to 5 ns of skew
between the USRMCLK path and the data pin (*assumed*), that is 21.7 ns
against 2 ns of data setup and 39.4 ns against 3 ns of hold (*assumed*). The
select falls 4 cycles before the first rising edge and rises 6 cycles after
the last one, against 5 ns each (*assumed*), and it stays high for at least
9 cycles (80 ns) against a deselect time of 50 ns (*assumed*). The read
command (0x03) is allowed up to 50 MHz on such parts (*assumed*).

A 256-byte read or page program occupies the bridge for
(4 + 256) x 8 x 71.1 ns = 148 us. A CRC over a 2.23 MB bitstream takes
1.27 s. Page programming takes 0.7 ms typical and 3 ms at most, and a
sector erase 150 ms typical and 2 s at most (*assumed*). An update of the
full design is 8,707 pages and 35 sectors, about 14 s typical with the final
CRC, most of it spent waiting on the part, plus 64 register writes per page
on the host port.

Timing of the unit alone
~~~~~~~~~~~~~~~~~~~~~~~~

``tests/unit/flash_dev/ooc.sh`` synthesizes ``flash_bridge`` with
``crc32_d8`` and places and routes it with ``nextpnr-ecp5 --out-of-context``
at 170 MHz, above the third of margin, because in the whole device its paths
lost up to 2 ns to routing. The unit uses 1,091 LUT4 and 658 flops.

====  ===========  ===========================================  ======
Seed  Fmax (MHz)   Worst path                                   Result
====  ===========  ===========================================  ======
1     203.2        ``quiet`` to ``shift``, 4 levels             met
2     184.6        ``crc`` to ``crc_match``, 7 levels           met
3     202.8        ``length`` to ``program_ok``, 8 levels       met
====  ===========  ===========================================  ======

With the writes registered at the input, ``scripts/ooc_units.py --units
flash_bridge`` (target 150 MHz) gave 182.5, 188.0 and 192.5 MHz on seeds 1
to 3, against 202.4, 197.9 and 209.0 MHz just before (1,131 against 1,121
LUT4, 739 against 691 flops). The worst paths remain the whitelist compares
from ``address`` and ``length``.

Before the second buffer copy the three seeds gave 188.2, 189.8 and
188.2 MHz, and in the whole device the host read strobe reached the buffer
address through the fetch multiplexer after a route across 29 columns
(9.7 ns on seed 3 of ``runs/2026-12-21-whole-device``).

The first version judged the whitelist in the same cycle as the write and
reached 144 to 147 MHz. The rule flags were then registered ahead, received
bytes were written to the RAM from registers, and the buffer word bypassed
the register read mux (169 to 178 MHz at 150 MHz). In the whole device its
worst paths were then 17 to 19 segments long, so the opcode is decoded into
a one-hot rule as it is written, and the end-of-byte, last-byte and next-bit
decisions are registered a cycle ahead. The CRC compare and the whitelist
adders still map to long carry chains, so the depth is 6 to 7 levels rather
than 5. The pins are not timed out of context.

Verification
~~~~~~~~~~~~

``tests/unit/flash_dev`` is the author's testbench. It drives the register
bus against a small stand-in for the flash that checks the pin timing, and it
covers reset values, the read data rule of the register units, every command,
19 refused commands, refusals while busy, the CRC against a reference that
is itself checked on ``123456789``, and a reset in the middle of a page
program. Ten planted faults are each reported. The project's flash model and
its bridge testbench are separate from this bench. That testbench fails a
read that comes within two cycles of a write, and a run with
``+close_access`` shows the check firing. Both benches leave an idle cycle
after every write for this reason.
