Ethernet receive and management
-------------------------------

Three units make up the receive side. ``rgmii_rx`` holds the input delays
and registers and puts the PHY's receive clock on a primary network, ``eth_rx`` checks and
counts the frames and requests ARP replies, and ``mdio_master`` drives the
management interface of the PHY. ``eth_rx`` works on three clocks: its frame
logic runs on ``eth_rx_clk``, the pending reply is held on ``eth_tx_clk`` and
the counters are kept in ``dsp_clk``.

``rgmii_rxc`` enters on PCLKT1_0, which has a dedicated path to the clock
switch at the centre of the die. A DCCA in ``rgmii_rx`` drives the primary
network from it, so the IDDRX1F registers and the receive logic are clocked
by one global net. In the placement runs below nextpnr put this DCCA in the
DCC site of the top edge next to the pin. Each data and control pin passes
a DELAYG in ``SCLK_CENTERED`` mode before its IDDRX1F, and nextpnr packs
both into the input logic of the pin.

Units
~~~~~

``rgmii_rx`` has no reset. Its register stage after the IDDRX1F outputs
follows the pins through an ``eth_rx_clk`` reset, so the receiver sees
``RX_DV`` of a frame that runs through the reset and skips the rest of it.

====================  =====  ===  ============================================
``rgmii_rx``          Width  Dir  Meaning
====================  =====  ===  ============================================
``rgmii_rxc``         1      in   receive clock pin
``rgmii_rx_ctl``      1      in   control pin
``rgmii_rxd``         4      in   data pins
``clk``               1      out  ``eth_rx_clk`` on the primary network
``rx_dv``             1      out  ``RX_DV`` of the byte
``rx_er``             1      out  ``RX_ER`` of the byte
``rx_data``           8      out  the byte, bits 3:0 from the rising edge
====================  =====  ===  ============================================

====================  =====  ===  ============================================
``eth_rx``            Width  Dir  Meaning
====================  =====  ===  ============================================
``clk``               1      in   ``eth_rx_clk``
``rst``               1      in   ``eth_rx_clk`` domain reset
``rx_dv``             1      in   from ``rgmii_rx``
``rx_er``             1      in   from ``rgmii_rx``
``rx_data``           8      in   from ``rgmii_rx``
``enable``            1      in   ``MAC_CTRL`` bit 0
``board_mac``         48     in   ``BOARD_MAC``, quasi-static
``board_ip``          32     in   ``BOARD_IP``, quasi-static
``tx_clk``            1      in   ``eth_tx_clk``
``tx_rst``            1      in   ``eth_tx_clk`` domain reset
``arp_request``       1      out  ``eth_tx_clk``, a reply is pending
``arp_mac``           48     out  requester's hardware address
``arp_ip``            32     out  requester's protocol address
``arp_sent``          1      in   ``eth_tx_clk``, the reply has left
``dsp_clk``           1      in   register clock
``dsp_rst``           1      in   ``dsp_clk`` domain reset
``bus_addr``          15     in   register bus address
``bus_re``            1      in   read strobe
``unit_rdata``        32     out  0x0309 to 0x030C, ORed into the register file
====================  =====  ===  ============================================

====================  =====  ===  ============================================
``mdio_master``       Width  Dir  Meaning
====================  =====  ===  ============================================
``clk``               1      in   ``dsp_clk``
``rst``               1      in   ``dsp_clk`` domain reset
``bus_addr``          15     in   register bus address
``bus_wdata``         32     in   write data
``bus_we``            1      in   write strobe
``bus_re``            1      in   read strobe
``unit_rdata``        32     out  0x0310 to 0x0312, ORed into the register file
``phy_event``         1      out  ``IRQ_STATUS`` bit 4, high in every cycle
                                  in which ``phy_int_n`` is seen low
``done_event``        1      out  ``IRQ_STATUS`` bit 5, a strobe when a frame
                                  ends
``mdc``               1      out  to the pin
``mdio``              1      io   to the pin, released outside the frame
                                  and for the turnaround and data of a read
``phy_reset_n``       1      out  to the pin
``phy_int_n``         1      in   from the pin
====================  =====  ===  ============================================

Both register units return the value that the register held at the
``bus_re`` strobe, from the next cycle until the next strobe.

Frame check
~~~~~~~~~~~

The receiver follows ``RX_DV`` byte by byte. After a preamble of ``0x55``
bytes and the start byte it counts the frame bytes from the destination
address through the check sequence and runs the CRC over all of them. The
check sequence is correct when the CRC register holds the residue
``0xDEBB20E3`` at the end. The ARP fields are compared one byte at a time
with an expected byte that is selected from the byte count a cycle ahead.
The verdict is taken two cycles after ``RX_DV`` falls.

The counts cross to ``dsp_clk`` in ``count_transfer`` as three 4-bit
differences (errors, dropped frames, replies) since the last transfer, so
frames that end while a transfer is in flight go with the next one. A
transfer takes about ten ``eth_rx_clk`` cycles and a frame at least two, so
the differences, which stop at 15, never fill. ``dsp_clk`` adds the dropped
frames and the replies to ``RX_FRAMES``.

The handshake and the reply logic are placed toward the register bus, so the
three count events and the transfer request are registered in
``eth_rx_clk`` and the differences load from local flops only. A frame is
therefore counted a cycle after its verdict. The request is raised when the
handshake was idle in the cycle before, and never in two cycles running,
because busy rises only after an accepted request. The differences are
cleared as the request is taken, and an event in that cycle is kept as a
count of one. The receive testbench (``tests/unit/ethrx``) fails any request
made while the transfer is busy, and a planted request that repeats in the
next cycle is caught by that check.

An answered request goes to ``reply_transfer``, whose held data are the
requester's two addresses. On ``eth_tx_clk``, ``arp_request`` is set when
the transfer arrives while the MAC is enabled, and it is cleared by
``arp_sent`` and by the ``eth_tx_clk`` reset. Its level returns through a
two-flop synchronizer and marks the reply as pending for the receiver. The
level rises one ``eth_tx_clk`` cycle after the acknowledgment of the
transfer, so a request also counts as pending for seven ``eth_rx_clk``
cycles after that acknowledgment. ``eth_tx`` raises ``arp_sent`` in the
first cycle after the last check byte of the reply has left ``tx_data``.

===========================  ====================  ============================
Instance in ``eth_rx``       Crossing              Structure
===========================  ====================  ============================
``enable_bits``              ``dsp_clk`` to        two-flop synchronizer
                             ``eth_rx_clk``
``reply_enable_bits``        ``dsp_clk`` to        two-flop synchronizer
                             ``eth_tx_clk``
``reply_transfer``           ``eth_rx_clk`` to     ``cdc_handshake``, 80 bits
                             ``eth_tx_clk``
``pending_bits``             ``eth_tx_clk`` to     two-flop synchronizer
                             ``eth_rx_clk``
``count_transfer``           ``eth_rx_clk`` to     ``cdc_handshake``, 12 bits
                             ``dsp_clk``
===========================  ====================  ============================

``BOARD_MAC`` and ``BOARD_IP`` reach the expected-byte register in
``eth_rx_clk`` as quasi-static paths from the register file.

Resets
~~~~~~

After an ``eth_rx_clk`` reset the receiver waits for ``RX_DV`` low, so a
frame that was running is skipped and not counted. ``cdc_handshake`` resets
both of its sides on a reset of either, so a count or a reply request that
is still crossing is lost with the reset. This can happen only to a frame
whose verdict came within about ten cycles before the reset. The same holds
for a ``dsp_clk`` reset, which also clears the counters. An ``eth_tx_clk``
reset clears a pending reply, which is then not sent although it was counted
in ``ARP_REPLIES``. The requester repeats its request.

Management interface
~~~~~~~~~~~~~~~~~~~~

A bit lasts 48 ``dsp_clk`` cycles. ``mdc`` is low in the first 24 and high
in the last 24, and ``mdio`` changes on the edge on which ``mdc`` falls,
because both come from flops. The read data pass a two-flop synchronizer and
are taken in the first high cycle, when the synchronizer holds the pin value
of one cycle before the rising edge. A PHY may need 300 ns after the rising
edge to drive the next bit (IEEE 802.3, clause 22 timing), which leaves
about 120 ns before that sample.

``phy_int_n`` passes a two-flop synchronizer. The synchronizer clears to
zero, which would read as a low interrupt line, so ``phy_event`` is held off
for three cycles after the ``dsp_clk`` reset.

RGMII receive timing
~~~~~~~~~~~~~~~~~~~~

The PHY delays ``rgmii_rxc`` by 2 ns (RGMII-ID), so each clock edge lies
near the middle of its data bit at the pins. Inside the FPGA the clock
reaches the IDDRX1F registers through its pad, the DCCA and the primary
network, and each data and control input passes its pad and a DELAYG in
``SCLK_CENTERED`` mode. The delay of that mode stands for the clock
insertion, so the edge stays in the middle of the bit at the registers. For
this arrangement the ECP5 and ECP5-5G Family Data Sheet gives the setup and
hold times at the pins (External Switching Characteristics,
GDDRX1_RX.SCLK.Centered, clock on a PCLK pin), and ``rgmii_rxc`` is on
PCLKT1_0. The budget below is referred to the FPGA pins.

===========================================  =====  =====  ==========================
Figure                                       Setup  Hold   Source
                                             (ns)   (ns)
===========================================  =====  =====  ==========================
data valid around the RXC edge at the PHY    1.00   1.00   RGMII v2.0, TsetupR and
                                                           TholdR with the delay in
                                                           the PHY, minimum
skew between RXC and data on the board       0.10   0.10   *assumed*
data valid at the FPGA pins                  0.90   0.90
required at the FPGA pins, speed 8           0.52   0.52   data sheet,
                                                           GDDRX1_RX.SCLK.Centered
margin                                       0.38   0.38
===========================================  =====  =====  ==========================

The required window holds only if the cells are set as the data sheet
assumes. nextpnr-ecp5 writes 39 taps for ``SCLK_CENTERED`` (``DEL_VALUE``
of the five input logic tiles in the routed configuration), and that these
are the factory setting behind the data sheet figure is *assumed*. Neither
the clock insertion nor the tap size is known from a source. At the 25 ps
per tap of the simulation models (*assumed*) the delay is 0.975 ns. If the
insertion exceeds the delay, as an earlier unsourced estimate of 1.5 to
3.0 ns would have it, the sample moves later by the difference and the hold
margin shrinks by as much. nextpnr does not time the path from the pads to
the input registers, so no tool run checks the budget.

Timed unit bench
^^^^^^^^^^^^^^^^

``tests/unit/test_rgmii_rx.py`` runs ``rgmii_rx`` in Icarus Verilog with
the delays below. They are constructed so that the IDDRX1F window, referred
to the pins through the 39-tap delay, is the data sheet's 0.52 ns on either
side of the edge. They are not measured. The source drives the pins with
data valid from a set time before each edge to a set time after it. Outside
that window every bit changes at both ends and takes random values in
between, and a change inside the register window turns the sample to X.

=============================  ==========
Element                        Delay (ps)
=============================  ==========
data pad                       500
DELAYG, 39 taps of 25 ps       975
clock pad                      500
DCCA and primary network       975
IDDRX1F setup and hold         520 each
=============================  ==========

Every run sends 3,000 random bytes with random ``RX_DV`` and ``RX_ER`` and
checks each byte at the unit outputs. A wrong byte has X in the bits
that changed inside the register window.

============================  =================  ================================
Data valid at the pins,       Delay              Result
before and after the edge
(ns)
============================  =================  ================================
1.00 and 1.00 (RGMII-ID)      ``SCLK_CENTERED``  every byte correct, seeds 1 to 3
1.00 and 1.00 (RGMII-ID)      none               every byte wrong
0.53 and 1.00                 ``SCLK_CENTERED``  every byte correct
0.51 and 1.00                 ``SCLK_CENTERED``  every byte wrong
1.00 and 0.53                 ``SCLK_CENTERED``  every byte correct
1.00 and 0.51                 ``SCLK_CENTERED``  every byte wrong
0.00 and 1.505                none               every byte correct
0.00 and 1.485                none               every byte wrong
============================  =================  ================================

Without the delay (``USER_DEFINED``, 0 taps) the registers sample the pins
from 0.455 to 1.495 ns after the edge, so they need 1.495 ns of hold against
the 1.00 ns that the PHY guarantees. The bench also checks that each
``DEL_MODE`` of DELAYG and DELAYF loads the tap count that nextpnr-ecp5
writes, and that an unknown mode stops the simulation.

Board check
^^^^^^^^^^^

The budget rests on assumed figures, so it must be confirmed on the board.
While a link partner sends frames without pause, the host steps the PHY's
receive clock delay over MDIO (``RGMIIDCTL`` bits 3:0, 0.25 to 4.00 ns in
steps of 0.25 ns) and reads ``RX_ERRORS`` at each step. With the margins
above the error-free range must include 1.75 to 2.25 ns, and it should be
centred near 2.0 ns. The distance of its centre from 2.0 ns is the offset of
the sampling point from the middle of the bit. An offset of more than
0.25 ns means that the delay does not match the clock insertion, and the
receive clock delay is then set to the centre of the range.

Out-of-context timing
~~~~~~~~~~~~~~~~~~~~~

Each unit was placed and routed alone by nextpnr-ecp5 (LFE5U-85F, CABGA756,
speed 8) with every input and output registered in its harness
(``tests/unit/ethrx_dev/ethrx_ooc.v``). ``rgmii_rx`` needs its pins and was
placed on the frozen sites of ``constraints/prach.lpf``; the others ran with
``--out-of-context``. The targets are a third above the clock frequencies.
The figures below are the achieved frequencies in MHz.

=================  ===============  ======  ======  ======  ======
Unit               Clock            Target  Seed 1  Seed 2  Seed 3
=================  ===============  ======  ======  ======  ======
``rgmii_rx``       ``eth_rx_clk``   167     471.7   479.2   501.8
``eth_rx``         ``eth_rx_clk``   167     243.2   228.6   233.9
``eth_rx``         ``eth_tx_clk``   167     388.5   386.2   421.4
``eth_rx``         ``dsp_clk``      150     235.5   219.6   235.6
``mdio_master``    ``dsp_clk``      150     278.6   261.8   271.5
``eth_tx``         ``eth_tx_clk``   167     225.5   219.8   198.5
=================  ===============  ======  ======  ======  ======

The figures come from one run of ``test_timing_out_of_context``
(``tests/unit/ethrx_dev/test_ethrx_dev.py``) with the DELAYG cells in
place, and the routed ``rgmii_rx`` of seed 1 packs with ecppack. The
``eth_rx`` rows are from ``scripts/ooc_units.py --units eth_rx`` after the
count events were registered (target 166 MHz for the Ethernet clocks). The
same run on the design before gave 236.5, 245.3 and 240.6 MHz in
``eth_rx_clk``.

With ``rgmii_tx`` on its pins (``tests/unit/mac_dev``, target 166 MHz),
``eth_tx`` reached 193.5, 200.3, 212.1 and 194.4 MHz on seeds 1 to 4.
