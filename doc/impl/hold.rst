Hold slack
----------

nextpnr-ecp5 checks hold after routing, but nets on the primary clock
network have no routing delay in its model, so its check holds no clock
skew, and a clean routing prints no slack at all. ``scripts/hold_report.py``
(``make hold``, run after ``make pnr``) computes the hold slack of every
clocked input of the routed design from the tool's own minimum delays and
compares each slack with the clock skew between its two registers.

The routed design of the committed seed is loaded back into nextpnr-ecp5
with ``--run scripts/nextpnr_hold_cells.py --sdf hold.sdf``. The SDF file
gives every cell arc, every routed net user and every setup and hold check
as minimum, typical and maximum, and ``hold_cells.json`` gives the cell
types, their locations, the modes of the I/O logic, the net list and the
clock branch of every register on the primary network. On the full device
the reload takes about one minute and the report about 30 s.

Endpoints and launches
~~~~~~~~~~~~~~~~~~~~~~

An endpoint is every input that nextpnr checks against a clock: the data,
clock enable and set or reset inputs of flops, the write inputs of
distributed RAM, the inputs of block RAM and multipliers, and the inputs of
the I/O logic. Its arrival is the least, over its fan-in, of the
clock-to-output of a launching register plus the cell and routed net delays
in between. Only a register on the same clock net, or on a clock net that
shares a source with it through buffers and LUTs, is a launch. Paths between
unrelated clocks are crossings and are bounded by ``crossing_delays.py``. A
pad is no launch either, because the interface budgets above cover it. The
slack is

   slack = launch clock delay + arrival - capture clock delay - hold

with the capture register's hold requirement as nextpnr gives it.

=======================================  ====================================  ========
Quantity                                 Figure taken                          Kind
=======================================  ====================================  ========
clock-to-output of flops, block RAM      SDF minimum                           modelled
and multipliers
LUT, carry and distributed RAM read      SDF minimum                           modelled
routed delay of each net user            SDF minimum                           modelled
hold requirement                         SDF maximum                           modelled
I/O logic clock-to-output and hold       Trellis database for speed grade 8    modelled
                                         by the mode of the cell, nextpnr's
                                         figure where the database has none
clock on the primary network             no delay in the model                 skew
                                                                               figure
clock routed in the fabric               least launch and most capture delay   bound
                                         from the shared source
endpoints where nextpnr's own walk       slack reduced by the difference       bound
finds a shorter arrival
=======================================  ====================================  ========

The SDF minimum of a routed net is typically 80% of its maximum, and
nextpnr takes the maximum for both ends of its own hold check. The check repeats
nextpnr's walk with the maximum net delays and compares the result with the
least arrival of every endpoint in ``report.json``. nextpnr's carry chain
arcs differ slightly from those it writes to the SDF, so a few percent of
the endpoints do not agree. Where nextpnr finds the shorter arrival, the
difference is taken off the slack. Where it finds the longer one, the
figure computed here stands. A fabric clock is timed without common path
removal, so its slack is a lower bound.

Skew
~~~~

A register on the primary network is reached from the centre mux through a
quadrant clock, one spine of that quadrant, a row branch driven from a tap
beside the spine, and the clock wires of its tile. The reload script follows
the routed pips of every clock net driven by a ``DCCA`` back from each clock
pin to the branch wire of its tile (``G_HPBX``). nextpnr binds that wire
without a pip, so the row branch, spine and quadrant are taken from the tap
and spine tables of the Trellis database (``globals.json``), and every wire
found that way must be routed on the net. nextpnr gives each pip of the
clock tree a flat 50 ps, so the tree decides only which registers share a
branch, and the skew comes from the figures below.

Each endpoint is classed by where the clock paths of its launch and capture
registers part, and its slack must cover the skew of that class.

==============  ==================================================  ===============
Class           Launch and capture clocks                           Skew covered
==============  ==================================================  ===============
tile            reach one tile                                      local
row branch      share one row branch (one row, one side of a tap)   local
spine           reach different row branches of one spine           primary
quadrant        reach different spines of one quadrant              primary
quadrants       reach different quadrants                           primary
clocks          are different clock nets                            primary
fabric          capture clock routed in the fabric                  none
==============  ==================================================  ===============

The spine class includes registers in neighbouring rows and on the two
sides of one tap. No skew is given for a spine, so it takes the device-wide
figure. A
register on a fabric clock must have a positive slack, because its skew is
in the modelled delays. The least arrival at a pin is kept apart for every
launching row branch. Otherwise a launch on the capture register's own
branch could hide a slower launch from another branch, which has to cover
the larger skew.

=========================================  ======  ==========
Figure                                     ns      Source
=========================================  ======  ==========
primary clock skew within the device       0.5     *assumed*
skew within one row branch or tile         0.1     *assumed*
edge clock skew within a bank              0.2     *assumed*
=========================================  ======  ==========

The primary and edge clock skews are those of the ECP5 and ECP5-5G Family
Data Sheet (External Switching Characteristics, speed grade 8) and are
assumed until they are read from that table. The data sheet gives only the
device-wide figure, so the local figure is assumed as well.

Every I/O register on an edge clock (the ``IDDRX2F`` of the link lanes)
takes its data from its pad, so no internal path ends on an edge clock and
the edge clock skew enters only the lane budget above. The transfer from
the edge clock to the divided clock inside the ``IDDRX2F`` is not timed by
nextpnr. It relies on ``CLKDIVF`` dividing the same edge clock that reaches
the ``IDDRX2F`` through ``ECLKSYNCB``, and the report lists those cells
without a figure. The other
I/O registers (the SDRAM output registers and the ``ODDRX1F`` of RGMII
transmit) are clocked from the primary network and are classed like the
fabric.

Results and failures
~~~~~~~~~~~~~~~~~~~~

The report gives, for every clock net, the number of endpoints, the number
with a launch on their own or a related clock and the smallest slack
overall. For every clock and class it gives the number of endpoints with a
launch of that class, their smallest slack and the number below the skew of
the class. The smallest slack by kind of endpoint and the twenty smallest
endpoints with their class follow, and then every endpoint whose slack does
not cover the skew of its class. Each of those names its launch register,
its number of LUT levels, its routed delay and the tiles of both ends.
``--json`` writes the same figures, and ``--primary-skew`` and
``--local-skew`` set the two skews.

The check fails when:

* the reload printed an error, or a file is missing or not understood,
* a line of the SDF file is not understood,
* the reloaded routing differs from ``routed_delays.json`` of the run,
* a primary clock route does not follow the tap and spine tables, or a
  clock pin on the primary network has no branch,
* an endpoint of nextpnr's report has no arrival here,
* a clock that nextpnr timed has no endpoint with a launch on its own clock,
* an endpoint's slack does not cover the skew of its class.

``tests/test_hold_report.py`` routes ``tests/cases/hold`` on the LFE5U-85F
(CABGA756, speed grade 8) in four variants: the clock routed in the fabric,
the clock on a ``DCCA`` with the two flops in neighbouring rows, the same
with both flops in one tile, and the capture clock gated in a LUT at the far
corner. The clock enters on ball P6 (``PCLKT7_0``) and both flops are placed
beside it in the upper left quadrant. It checks each slack against the sum
of the SDF figures, the class of each pair and the decision at skews just
above and below the smallest slack. The classes and skews of hand-written
branches are checked at 0.359 ns, which covers the local figure and not the
device-wide one. The test also checks the refusal of a missing SDF file, an
unknown SDF line, a changed net delay, a reload error, a cell list without
branches, a clock pin without a branch, tap tables that do not match the
route, an empty folder and a timed clock without endpoints. For the gated
clock nextpnr prints a hold slack more than 1 ns larger, because it leaves
out the route from the clock pad to the gate.
