PRACH detector image implementation
===================================

The image is synthesized by Yosys (``synth_ecp5``) into one flat netlist and
placed and routed by nextpnr-ecp5 on the LFE5U-85F. This document covers the
properties of that netlist and of the routed design that the RTL alone does
not show.

Clock crossings
---------------

Apart from the quasi-static network settings, every clock crossing is built
from four modules: ``sync_bits`` (a chain of flops), ``cdc_handshake``
(request and acknowledge toggles with held data), ``async_fifo`` (Gray
pointers through ``sync_bits``) and ``reset_sync``.
``scripts/check_crossings.py`` checks the synthesized netlist against the
crossing table of the specification, and ``scripts/crossing_delays.py``
checks the routed delay of every crossing it finds.

A reset of either side of ``cdc_handshake`` resets both sides, and the source
side shows ``src_busy`` until one cycle after its own reset is released, so a
request in that cycle is not accepted. ``async_fifo`` follows the same rule
on both sides, as described below.

Asynchronous FIFO
~~~~~~~~~~~~~~~~~

``async_fifo`` has ``2^LOG2DEPTH`` words of RAM and a first-word-fall-through
read side. Its parameters and ports are listed below.

================  =======  =====================================================
Parameter         Default  Meaning
================  =======  =====================================================
``WIDTH``         32       bits per word
``LOG2DEPTH``     4        log2 of the RAM depth in words
``READ_LANDING``  0        1 reads the RAM through its output register, which
                           adds a read cycle (report FIFO only)
================  =======  =====================================================

============  =====  ===  =============================================
Port          Width  Dir  Meaning
============  =====  ===  =============================================
``wr_clk``    1      in   write clock
``wr_rst``    1      in   write-side reset, asynchronous assertion
``wr_en``     1      in   push ``wr_data`` when ``wr_full`` is low
``wr_data``   WIDTH  in   word to push
``wr_full``   1      out  high when a push is not accepted this cycle
``rd_clk``    1      in   read clock
``rd_rst``    1      in   read-side reset, asynchronous assertion
``rd_en``     1      in   pop the head word when ``rd_empty`` is low
``rd_data``   WIDTH  out  head word while ``rd_empty`` is low
``rd_empty``  1      out  high when no word is at the head
============  =====  ===  =============================================

The pointers cross in Gray code through two-flop synchronizers. Words leave
in the order they were pushed, and none is lost or repeated. A
push with ``wr_full`` high and a pop with ``rd_empty`` high are ignored. The
FIFO accepts at least ``2^LOG2DEPTH`` words before ``wr_full`` rises, and up
to four more are held in the read pipeline. Into an empty FIFO, a pushed word
reaches the head three read clock cycles after the write pointer leaves its
synchronizer. The read side delivers one word per read clock cycle while
words are stored and ``rd_en`` is high. With ``READ_LANDING`` set, the read
pipeline holds up to five words and a word reaches the head four read clock
cycles after the pointer, at the same rate.

A block RAM read without its output register drives the fabric 4.26 ns after
the clock edge, which leaves 1.76 ns of a 166 MHz cycle for the route to the
first fabric flop. In the MAC transmit path the placer puts that flop next to
the frame builder, 17 to 20 rows from the RAM, where the route takes 1.7 to
1.8 ns. ``READ_LANDING`` therefore instantiates the block RAM in its 36-bit
mode with ``REGMODE_B`` set to ``OUTREG``, because Yosys maps no output
register. The output register is enabled like a pipeline stage, and a read is
still issued whenever one stage after the RAM is sure to move. One block RAM
must hold the FIFO, so ``WIDTH`` is at most 36 and ``LOG2DEPTH`` at most 9.
Simulation without ``SYNTHESIS`` defined uses a fabric register in place of
the output register, and the unit bench also runs the instance on the block
RAM model of ``sim/primitives``.

Either reset flushes the FIFO. Each side is held in reset while the other
side's reset is asserted and for two of its own clock cycles after the
release, so ``wr_full`` and ``rd_empty`` are high throughout, and
``rd_data`` is zero from the reset until the first word arrives. Each side
accepts a transfer from the second cycle after its own reset is released,
because a ready flop is set on the first.

Clock nets
~~~~~~~~~~

The clock input of every flop, RAM and multiplier is traced back through
clock buffers to a PLL output, a ``CLKDIVF`` or a clock pin. A clock made in
logic stops the check. The domain takes its name from the net below.
``ref_clk`` clocks only the power-on counter, and its crossings are resets.

================  ================
Clock             Net
================  ================
``link_a_clk``    ``link_clk[0]``
``link_b_clk``    ``link_clk[1]``
``dsp_clk``       ``dsp_clk``
``eth_tx_clk``    ``eth_tx_clk``
``eth_rx_clk``    ``rgmii_rxc``
``sdram_clk``     ``sdram_clk``
================  ================

Structures
~~~~~~~~~~

A crossing is every path from a flop, RAM or input pin of one domain to a
clocked input of another, through any number of LUTs, carry cells, wide
multiplexers, distributed RAM read ports and unregistered multipliers. Each
one must have one of the structures below. Input pins that are not clocks
form the domain ``pins``, and a PLL lock output is an unclocked source.

====================  ===========================================================
Structure             Accepted when
====================  ===========================================================
synchronizer          the first flop takes its data straight from one flop or pin
                      of the other domain, has no enable, and drives only the
                      second flop on the same clock edge. The stage count is the
                      run of such flops and must reach the count that the
                      specification names (two-flop, three-flop).
Gray pointer          several synchronizer bits of one ``sync_bits`` instance come
                      from one register, and that register has ``gray`` in its
                      name. Any other register synchronized bit by bit fails.
handshake data        the capture flop belongs to ``cdc_handshake``, and its
                      enable logic contains a synchronizer output from the
                      source domain (the request toggle).
FIFO read             RAM written on the source clock is read into a flop, or a
                      block RAM read port, of ``async_fifo``, and the read
                      enable or address logic contains a synchronizer output
                      from the source domain (the write pointer).
quasi-static          every launch flop lies in an instance listed for a
                      quasi-static crossing below. Logic is allowed.
reset synchronizer    the foreign signal reaches only the asynchronous reset of
                      a chain of at least two flops whose first flop has a
                      constant input.
====================  ===========================================================

Reset crossings are not rows of the crossing table. They are checked against
the rule of the specification (Clocks and resets) that every domain reset is
released after two flops of its own clock.

The table below joins each row of the specification's crossing table, by its
Data column, to the instances that implement it. A netlist crossing matches a
row when its domains, its structure and one of the instances agree. The
synchronized pointers and toggles of a FIFO or handshake row are accepted in
both directions, and its data only in the direction of the row. A row marked
not built must have no crossing, and every other row must have at least one.
``*`` stands for any index.

===============================  ===============================================
Data                             Instances
===============================  ===============================================
samples, marker                  ``group[*].front.samples``
retune, lane delays, replay      ``group[*].supervisor.delay_request``,
                                 ``group[*].supervisor.retune_request``,
                                 ``group[*].supervisor.delay_answer``,
                                 ``group[*].supervisor.retune_answer``
error counts, retune applied     ``group[*].supervisor.error_transfer``,
                                 ``group[*].supervisor.retune_answer``
lane check request               ``group[*].lanes.request_transfer``
lane check result                ``group[*].lanes.result_transfer``
clock-alive toggle, status       ``group[*].supervisor.alive_bit``,
                                 ``group[*].supervisor.locked_bit``,
                                 ``group[*].supervisor.failed_bit``
capture samples                  ``capture_path.group[*].samples``
readout command                  ``capture_path.command_link``
freeze                           ``capture_path.freeze_bits``
readout data                     ``capture_path.readout_words``,
                                 ``capture_path.readout_descriptors``
readout done                     ``capture_path.done_link``
reports                          ``reports.data_fifo``, ``reports.length_fifo``
report frame count               ``reports.gray_bits``
addresses and ports              ``registers``, ``transmit.enable_bits``,
                                 ``receive.enable_bits``,
                                 ``receive.reply_enable_bits``
ARP reply request                ``receive.reply_transfer``
ARP reply pending                ``receive.pending_bits``
counters                         ``receive.count_transfer``
SCLK, CS, MOSI                   ``host_port``
PHY interrupt, MDIO data         ``management.int_bits``, ``management.mdio_bits``
PLL lock status                  ``dsp_lock_sync``, ``io_lock_sync``
SDRAM read data                  ``sdram.pads``
flash data in                    ``flash_update``
===============================  ===============================================

Synthesis flattens the design and renames most flops after the nets they
drive. The check therefore places a flop in the instance of the module that
its source line belongs to when that module has one instance, and otherwise
in the instance named by its remaining nets. Register names are often lost
on the way, so the quasi-static rule accepts every path from ``registers``
into ``eth_tx_clk`` that is not synchronized, and the report lists them by
source line and capture register.

Reset strobes
~~~~~~~~~~~~~

A domain reset is asserted asynchronously, so a strobe gated by it may fall
at any point of a register's cycle and reach its flops at different times.
``scripts/check_reset_strobes.py`` (``make reset-strobes``) follows every
reset net of the synthesized netlist (``reset_sync`` and ``reset_tree``
outputs and every other net that reaches an asynchronous reset) through logic
to the data, enable, synchronous reset and write inputs of flops, RAM and
multipliers. The assertion is asynchronous to a register when a flop of
another clock, a pin or the lock of another PLL can set the reset. The
power-on counter and the lock of the register's own PLL do not count, and
neither does a flop on the register's own clock.

Such a register passes only when the same assertion also clears it. Its own
asynchronous reset may be the same net, another branch of the same
``reset_tree`` or a reset made from it, on any clock, because they all assert
together. A synchronous reset also clears it when, with the reset asserted,
its next state no longer depends on itself or on another register that the
reset reaches and leaves alone, because a wrong capture at the assertion is
then replaced at the next edge. RAM is never cleared, and the input of a
``sync_bits`` or ``reset_sync`` flop is a synchronizer. Copies of one reset
on two clocks release apart, and the release into the other clock is a
crossing of the check above. ``tests/test_check_reset_strobes.py`` runs the
check on netlists that ``tests/cases/reset_strobes/generate.py`` synthesizes
from ``strobes.v`` in the same folder.

Routed delays
~~~~~~~~~~~~~

nextpnr does not honour ``set_false_path``, so it routes crossing paths
without any target. Every seed run of ``scripts/pnr_seeds.py`` loads
``scripts/nextpnr_routed_delays.py`` after routing (``--post-route``), which
writes ``routed_delays.json`` beside the routed netlist. It lists the driver
of every net and the routed delay to each of its users as the nextpnr timer
takes it. ``scripts/crossing_delays.py`` follows each crossing in this list
from its capture input back through LUTs to its launch output and adds up
the routed delays of the worst way.

The Python interface of nextpnr has no cell delays, so the clock-to-output
and LUT delays come from the timing report of the same run (``--report FILE
--detailed-timing-report``). Its ``detailed_net_timings`` list gives, for
every clocked input, the worst arrival from each launch clock, without setup
time and clock skew. Only the first input on each net names its launch
clock. Where a capture input also has arrivals from its own clock, the worst
of all its arrivals is taken. That arrival is the delay of the crossing, and
it must not be below the routed delay of the same path.

=====================  =========================================================
Structure              Bound on the delay to the first capture flop
=====================  =========================================================
synchronizer           one period of the destination clock
reset synchronizer     one period of the destination clock
Gray pointer           the smaller of the two periods
handshake data         the smaller of the two periods
FIFO read              the smaller of the two periods
quasi-static           5.6 us
static level           none, the routed path must exist
timed interface        none, the interface budget applies
=====================  =========================================================

A timed interface is a pin captured on the clock of its own interface, whose
timing budget is derived below (SDRAM read data, flash data in). It is no
crossing to synchronize, and the check reports its routed delay from the pad
without a bound, or no delay where the register sits in the pad's I/O cell
and nextpnr routes no net between them.

A static level is a PLL lock output that reaches a synchronizer or the reset
of a reset synchronizer. The lock changes only when the PLL locks or loses
lock, and the synchronizer only decides the cycle in which the change is
seen, so a delay bound has no meaning. nextpnr does not time paths from the
LOCK output. The check accepts such a crossing only from an unclocked source,
requires its routed path in ``routed_delays.json`` and reports its delay.

The quasi-static bound is one register write over the host port (56 clocks at
10 MHz), because the enable of the MAC is written after the addresses and
reaches ``eth_tx_clk`` through a synchronizer. The timing model has no arc
from the write clock of a distributed RAM to its output, so a FIFO read is
measured by the arrival at the capture flop through the read address, which
covers the RAM output and its routing. A block RAM that is written and read on
two clocks has no routed path between them and is listed with a delay of
zero. For a synchronizer the report also gives the time left for resolution,
one destination period less the delay to the second flop.

A crossing fails when it has no bound, when a domain has no frequency in the
specification, when the routed delays hold no path from its launch to its
capture input, or, apart from a static level, when the report has no
arrival for it. An entry of either file that the check does not understand
stops it. The check runs on the committed seed::

   python3 scripts/check_crossings.py build/synth-21/prach_top.json --json build/synth-21/crossings.json
   python3 scripts/crossing_delays.py build/synth-21/crossings.json \
       build/pnr-21/seed3/routed_delays.json build/pnr-21/seed3/report.json

``tests/test_crossings.py`` synthesizes a small design from
``tests/cases/crossings`` in good and faulty variants and checks that each
fault is rejected. The control inputs of ``DELAYF``, ``ECLKSYNCB``,
``CLKDIVF``, ``IDDRX2F`` and ``ODDRX1F`` have no clock of their own. They are
listed with the domain that drives them and are not checked.

Endpoints over the period
~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr prints one critical path per clock, which hides every other family
of failing paths until the worst is fixed. ``scripts/routed_endpoints.py``
(``make endpoints``) repeats the setup analysis over the whole routed
netlist. It takes the routed delay of every net user from
``routed_delays.json``, the LUT and carry delays from the critical paths in
the report of the same run, and the clock-to-output of each block RAM and
multiplier by its register mode from the Trellis timing database for speed
grade 8 (4.263 ns without and 0.718 ns with the RAM output register). Clock
skew is taken as zero, as nextpnr gives no delay to nets on the primary clock
network. It lists every endpoint within a margin of its clock period, grouped
by the units of its launch and capture flops.

Its cell delays are partly estimates, so the script stops with an error when
its worst path of any clock differs from nextpnr's by more than 0.05 ns.
``tests/test_routed_endpoints.py`` routes a small design from
``tests/cases/endpoints`` and checks the agreement, the listing under a
tightened period, and the refusal of a run whose net delay was changed or
whose delay file is missing.

Paths shortened in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

The endpoints below were listed within 0.5 ns of their period on every
routed seed of ``4720637`` or on the committed seed's smallest margins. Each
was traced from its endpoint back to the launching flop, and the cause was
taken from the logic levels, loads and routing of its nets. Figures are the
worst routed arrivals (grid/seed) against 8.888 ns for ``dsp_clk`` and
8.134 ns for the link clocks.

===================================  ===============  ==========================================  ==========================================
Endpoint                             Routed (ns)      Cause                                       Change
===================================  ===============  ==========================================  ==========================================
``engines.engine[e].unit.bin``       8.45 to 8.86     The store's select copy (36 loads) and      The engine registers the word twice
                                     on every seed    three mux levels on row 70 reach engines    (``bin_word``, ``bin``) and holds the
                                                      on rows 10 to 70, 3.5 to 3.9 ns of          root request a cycle longer
                                                      routing on two nets
``engine[3].unit.end_fifo`` WRE      8.96 (21/3)      The FINISH decode (six levels, a net of     The queue entry is written a cycle later
                                                      17 loads) ends at the LUT RAM 48 columns    from ``end_push`` and ``end_word``
                                                      from the state register
``engine[3].unit.slot`` CE           8.90 (21/2)      ``count == 1023`` and the state decode      ``run_last`` is set a cycle early and
                                                      drive a CE net of 25 loads, 3.4 ns          ``final_slot`` is a flop
``search.search.table_word``         8.57 to 8.79     ``table_read`` with 197 to 204 loads,       Four table banks, each with its own
                                                      4.6 to 6.0 ns to the far LUT RAM cells      read and write address copy
``search.search.update_valid``       8.62 (21/1),     The 27-bit compare with ``table_word``      None. Compared a cycle early from the
                                     8.94 (23/3)      after a 2.9 ns route, then the forward      bank read, the search reached only 138
                                                      select                                      to 158 MHz alone against 150
``receive.unit_rdata``               8.90 (21/4)      Page compare and read select, six levels    The four selects are flops decoded from
                                                      from the regfile's bus copy                 the address, which leads ``bus_re``
``flash_update.kept``                8.80 (21/1)      The 6-to-64 decode of ``kept_offset``       ``kept_mark`` holds the decoded offset
                                                      after a carry chain, 2.1 ns to the far
                                                      bits
``group[1].front.feed_q_words`` CE   8.07 (23/1)      One enable from ``step`` 41 rows away,      ``feed_load`` and ``feed_move`` per
                                                      3.9 ns, then 128 loads, 3.6 ns              16-bit word, decoded a cycle early
===================================  ===============  ==========================================  ==========================================

Only the engine's read pipeline changes a latency inside a unit (7 cycles
from issue to the product operands instead of 6, Correlation engines, Read
pipeline in the specification). The engine's job timing, the bin store and
every unit interface keep their cycles. The whole device has not been
placed and routed with these changes.

Routing
-------

``scripts/pnr_seeds.py`` routes with router2 and its timing-driven rip-up
(``--tmg-ripup``). Router2 alone rips up nets only for congestion, and a
critical net keeps the detour that congestion gave it. On the full device
that put 7 ns on a ten-tile hop from the bin store to engine 1. With rip-up, the
router keeps rerouting the nets of failing arcs once congestion is resolved.
On the same four placements of ``ec1aab2`` it changed ``dsp_clk`` from 116.9,
93.7, 100.6 and 111.8 MHz to 114.2, 105.4, 111.3 and 111.3 MHz (seeds 3, 1,
2 and 4), and link B on seed 3 from 122.6 to 127.1 MHz, so that seed 3 met
every clock (``runs/2026-12-22-closure``). A seed whose arcs still fail keeps
the rip-up going until nextpnr stops it at iteration 1,500. Seed 1 took
2,891 s of routing that way, against 272 s for seed 3. On two seeds of a
later tree the rerouted nets pushed others into overuse, which rose again to
about 41,000 wires, and those runs were stopped. On the placements of
``4ac3bc0`` the rip-up met seeds 3, 1 and 4, and routing without it met
seeds 3 and 2.

A router whose overuse rises again runs for hours before it reaches its
iteration limit, which would hold a release target with it. ``make pnr`` and
``make golden`` therefore stop a seed after ``PNR_TIME_LIMIT`` minutes (90).
A stopped seed counts as not met, and its summary gives the last router
iteration line. A seed that converges takes 20 to 50 minutes on its own
core, depending on the load of the machine.

Floorplan
---------

The LFE5U-85F has multiplier rows at y = 10, 34 and 58 and block RAM rows at
y = 22, 46, 70 and 82, with 52 sites each between x = 4 and x = 120; row 0 is
the top edge. ``flow/floorplan.py`` runs in nextpnr before placement and binds
every MULT18X18D and DP16KD to a span of one row by its instance name. The
logic is then placed freely around these cells by the static placer. Region
constraints on logic are not used, because the static placer did not
legalise a region for the ring logic.

=========================  ===========  ================  ===============
Unit                       Cells        Row               Columns
=========================  ===========  ================  ===============
front end A                multipliers  34                4 to 33
front end B                multipliers  34                90 to 120
extraction                 multipliers  34                34 to 89
engines 0 and 3            multipliers  58                4 to 60, 64 to 120
engines 1 and 2            multipliers  10                4 to 60, 64 to 120
extraction                 RAM          46                50 to 76
front ends A and B         RAM          46                4 to 12, 112 to 120
window rings A and B       RAM          46                4 to 62, 64 to 120
bin store, im memories     RAM          70                44 to 62
bin store, re memories     RAM          70                64 to 84
engines and profiles 0, 3  RAM          70                4 to 39, 85 to 120
engine 1, profiles 1       RAM          22                4 to 13, 15 to 37
engine 2, profiles 2       RAM          22                107 to 120, 84 to 105
control and reports        RAM          22                53 to 69
capture path               RAM          22                40 to 82
=========================  ===========  ================  ===============

The identity ROM is the one block RAM left to the placer. Bound to the
middle of row 46 it pulled the register read path and the occasion
controller toward it, and no seed of ``07c7157`` routed; left free, seed 4
routed and met every clock at 21 offsets (``runs/2026-12-25-layout/``).

Row 22 holds all 52 of its sites. It is packed from both ends, so that the
16 memories of the capture path and the three of control form one span
below the SDRAM pins. At 21 offsets each engine's transform takes six
memories, its 63-word delay line among them. At 23 offsets the profile
banks of engines 1 and 2 take one more memory each, and these two engines
keep that delay line in distributed RAM with registered banks
(``corr_engine``, ``LINE_BLOCK_ABOVE``), so that the row holds 52 again.
Engines 0 and 3 keep it in block RAM at both grids, because row 70 has
room for it and the distributed line adds about 330 logic cells to an
engine. Next to the bin store those cells were part of the overuse on
which the 23-offset router diverged (``runs/2026-12-25-layout-23/``).

The bin store's eight stream memories each take two block RAMs, one for
the imaginary and one for the real half of the word. The imaginary halves
are placed on the left of the span and the real halves on the right. Each
quarter of an engine's stream select then gathers its bits from eight
neighbouring memories on one side, and its select copy drives logic on
that side only. With the two halves of each memory side by side, every
quarter gathered from memories across the whole span, and the select and
read nets of the bin store were the
most overused of the design.

With the capture memories left to take free sites
anywhere in the row, the capture FIFO of group A landed at x = 18 to 22,
60 columns from its writer, and the routed ``sdram_clk`` missed on three
seeds of four.

The placements of the committed seed of each release are drawn in
``runs/2026-12-22-release/``.

Each unit fills its span from the middle outwards. A span with too few free
sites, which happens to several profile banks, to engine 1 and to the
capture path, takes the nearest free sites of its row
toward the middle of the die. Link A enters on the left edge and link B on
the right, so each front end keeps its multipliers and RAM at its own edge. The profile memories of
engines 0 and 3 share row 70 with their engines and the bin store, so that
the profile banks and the engines' control lie together; with the profiles
on row 82, the routed ``dsp_clk`` was 5 to 13 MHz lower on every seed
(``runs/2026-12-21-dsp-paths``).

External interface timing
-------------------------

Each budget below starts from the interface's unit interval or period and
subtracts every contribution. Figures marked *assumed* are not taken from a
data sheet or a measurement of this board and must be confirmed against the
radio board, PHY and host designs.

Link lanes
~~~~~~~~~~

The lanes run at 491.52 Mb/s, so one unit interval is 2,035 ps. The forwarded
clock is centre-aligned, and every lane has its own DELAYF tap set by the host,
so static skew between a lane and the clock is removed once at bring-up. The
lane delays are not trained at run time.

====================================================  ==========
Contribution                                          ps
====================================================  ==========
unit interval                                         2,035
transmitter clock-to-data skew (*assumed*)            +-150
residual after tap adjustment (half of a 25 ps tap)   +-13
board skew drift over temperature (*assumed*)         +-50
IDDRX2F setup and hold window (*assumed*)             300
forwarded clock jitter (*assumed*)                    100
====================================================  ==========

The remaining eye is 2,035 - 300 - 100 - 2 (150 + 13 + 50) = 1,209 ps,
which leaves about 600 ps on either side of the sampling point. The tap range
(128 taps of about 25 ps, 3.2 ns) covers more than one unit interval, so any
board skew can be absorbed.

RGMII transmit
~~~~~~~~~~~~~~

TXD and TX_CTL change on both edges of the 125 MHz ``eth_tx_clk`` through
ODDRX1F, and TXC is the PLL's 90 degree copy through an ODDRX1F, so the clock
edge sits 2.0 ns after each data change. The PHY's own transmit delay must be
off. The RGMII specification asks for at least 1.0 ns of setup and hold at
the PHY.

====================================================  ==========
Contribution                                          ns
====================================================  ==========
half period                                           4.0
PLL phase step error (*assumed*)                      +-0.1
output skew, ODDRX1F to ball, between TXC and data    +-0.2
(*assumed*, same bank, same register type)
board trace mismatch (*assumed*)                      +-0.1
====================================================  ==========

Setup is 2.0 - 0.4 = 1.6 ns and hold is 2.0 - 0.4 = 1.6 ns, both above the
1.0 ns required.

Host SPI port
~~~~~~~~~~~~~

The host clock is at most 10 MHz and is oversampled at 112.5 MHz through
three flops, which adds 17.8 to 26.7 ns of latency. The host changes MOSI on
the falling edge, so MOSI is stable 50 ns before and after the rising edge
and is sampled with a margin of more than 20 ns. MISO is registered on the
next ``dsp_clk`` edge, 26.7 to 35.6 ns after the edge at the pin, and the
host samples it on the next rising edge 100 ns after the first. With 10 ns of
pad and board delay (*assumed*) the host sees 54 ns of setup and at least
27 ns of hold.

Reference clock
~~~~~~~~~~~~~~~

The 25 MHz reference enters PLL 0 on its dedicated input and reaches PLL 1
through the primary clock network. The PLLs need an input jitter below the
data sheet limit for the ECP5 PLL (*assumed* 1,000 ps peak to peak for the
oscillator chosen).

.. include:: impl/hold.rst

.. include:: impl/lane_check.rst

.. include:: impl/sdram.rst

.. include:: impl/ethernet_rx.rst

.. include:: impl/flash.rst
