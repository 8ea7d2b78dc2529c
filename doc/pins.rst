Pin and bank plan
=================

The image uses 127 balls of the LFE5U-85F in the CABGA756 package. The two
link groups enter as LVDS pairs in bank 7 on the left edge and bank 2 on the
right edge, both at 2.5 V. The SDRAM, the PHY and the host port use 3.3 V
single-ended I/O in banks 0 and 1 along the top edge, and the configuration
flash keeps its own pins in bank 8.

The plan is frozen. The board layout is drawn from it, so no port changes its
ball, bank or I/O standard, and timing closure has to come from the floorplan
and the RTL.

Banks
-----

====  ======  =====  ====  =====
Bank  Side    VCCIO  Used  Total
====  ======  =====  ====  =====
0     top     3.3 V  39    56
1     top     3.3 V  44    48
2     right   2.5 V  20    48
7     left    2.5 V  20    48
8     bottom  3.3 V  3     13
====  ======  =====  ====  =====

Used counts the balls taken by ports, including the complement of every LVDS
pair, and Total counts the bonded user I/O of the bank. The flash clock is not
in these counts because it leaves on the dedicated CCLK ball through USRMCLK
and has no LOCATE. With CCLK the image uses 127 balls, 126 of them placed by
the constraint file. Banks 3, 4 and 6 carry no signal.

Placement
---------

Link groups
~~~~~~~~~~~

Each link group takes ten pairs for the forwarded clock, the frame lane and
eight data lanes. The forwarded clock must enter on PCLKT7_0 (link A) or
PCLKT2_0 (link B) to reach the edge clock of its bank through ECLKSYNCB. Each
clock pair is the C and D PIOs of the PIC at row 44, at the end of its bank
nearest the middle of the device edge. The other nine pairs take both pairs of
the PICs at rows 41, 38 and 32 and the A pairs of rows 35 and 29, so each group
spans rows 29 to 44 and its front end can be placed beside it. The C pair of row
35 is skipped because its true ball is the VREF1 pin of the bank. Link B
mirrors link A on the right edge with the same lane order.

A pair is the A and B PIOs, or the C and D PIOs, of one PIC. The true ball is
A or C and is the only one in the constraint file, because nextpnr takes the
complement from the same PIC. The port table lists both.

Top edge
~~~~~~~~

Banks 0 and 1 meet between columns 65 and 69 of the top edge. The SDRAM
clock, masks, control and address take the 25 balls of bank 0 nearest that
boundary (columns 38 to 65), and the SDRAM data takes columns 83 to 116 of
bank 1. The RGMII receive clock must enter on PCLKT1_0 (A18, column 71), so
the twelve RGMII signals take columns 69 to 80 around it, between the two
halves of the SDRAM interface. The PHY management pins, the host port and the
LEDs follow the SDRAM address in bank 0 (columns 24 to 38).

The 25 MHz reference enters on ULC_GPLL1T_IN (B3), a dedicated PLL input at
the upper-left corner. Its complement B4 and the 16 balls of columns 6 to 22
are left free in bank 0. In bank 1, A30, A31 and the URC_GPLL1 input pair
(B29, B30) are left free.

Configuration bank
~~~~~~~~~~~~~~~~~~

Bank 8 lies on the bottom edge. The flash uses its master SPI pins (CSSPIN,
D0/MOSI and D1/MISO), which the device drives itself while it configures from
the flash. The user logic takes them over after configuration, and the flash
clock reaches CCLK through USRMCLK. The constraint file sets
``CONFIG_IOVOLTAGE=3.3`` so that configuration and user mode agree on the
voltage of the bank.

I/O settings
------------

The Settings column of the port table gives the ``IOBUF`` settings of every
port besides its ``IO_TYPE``. Outputs to the SDRAM, the PHY transmit side and
the flash use ``DRIVE=8`` and the fast slew rate, and the slow outputs (MDC,
MDIO, PHY reset, host port and LEDs) use ``DRIVE=4`` and the slow slew rate.

The 100 ohm termination of every link pair is on chip, so the board needs no
resistor at the receiver. ``host_irq_n`` only pulls low and needs a pull-up on
the board. The pulls on the host port hold an unconnected host idle (chip
select high, clock and data low), and the pull-up on ``flash_cs_n`` keeps the
flash deselected while the pin is not driven.

Clock inputs
------------

===============  ====  =============  ==========  ==========================================
Port             Ball  Function       Frequency   Use
===============  ====  =============  ==========  ==========================================
``link_a_fclk``  P6    PCLKT7_0       245.76 MHz  ECLKSYNCB and CLKDIVF, ``link_a_clk`` domain
``link_b_fclk``  P27   PCLKT2_0       245.76 MHz  ECLKSYNCB and CLKDIVF, ``link_b_clk`` domain
``ref_clk``      B3    ULC_GPLL1T_IN  25 MHz      PLL 0 and PLL 1
``rgmii_rxc``    A18   PCLKT1_0       125 MHz     ``eth_rx_clk``
===============  ====  =============  ==========  ==========================================

The constraint file gives each of these a ``FREQUENCY``. Note that the link
clock ports carry the forwarded clock at 245.76 MHz, while the link clock
domains of the same name run at 122.88 MHz behind CLKDIVF.

Port assignment
---------------

The interface description names every LVDS port with a ``_p/n`` suffix. In
the top level and in the constraint file the pair is one port without the
suffix (``link_a_data[3]`` for ``link_a_data_p/n`` bit 3). The table is
printed by ``scripts/check_pins.py --rst`` from the constraint file and the
Trellis database, and the checker fails if the table and the constraint file
differ.

==================  =====  ====  ==========  ====  ========  ========================  ========  ==================================
Port                Dir    Ball  Complement  Bank  PIO       Function                  Standard  Settings
==================  =====  ====  ==========  ====  ========  ========================  ========  ==================================
``link_a_fclk``     in     P6    P7          7     R44C0C    PCLKT7_0                  LVDS25    DIFFRESISTOR=100
``link_a_frame``    in     N6    N7          7     R44C0A    PCLKT7_1                  LVDS25    DIFFRESISTOR=100
``link_a_data[0]``  in     L7    L6          7     R41C0C    GR_PCLK7_0                LVDS25    DIFFRESISTOR=100
``link_a_data[1]``  in     N3    N4          7     R41C0A    GR_PCLK7_1                LVDS25    DIFFRESISTOR=100
``link_a_data[2]``  in     K5    L4          7     R38C0C                              LVDS25    DIFFRESISTOR=100
``link_a_data[3]``  in     K6    K7          7     R38C0A                              LVDS25    DIFFRESISTOR=100
``link_a_data[4]``  in     H6    H5          7     R35C0A                              LVDS25    DIFFRESISTOR=100
``link_a_data[5]``  in     J4    K4          7     R32C0C                              LVDS25    DIFFRESISTOR=100
``link_a_data[6]``  in     L2    L3          7     R32C0A                              LVDS25    DIFFRESISTOR=100
``link_a_data[7]``  in     K2    J1          7     R29C0A                              LVDS25    DIFFRESISTOR=100
``link_b_fclk``     in     P27   P26         2     R44C126C  PCLKT2_0                  LVDS25    DIFFRESISTOR=100
``link_b_frame``    in     N27   N26         2     R44C126A  PCLKT2_1                  LVDS25    DIFFRESISTOR=100
``link_b_data[0]``  in     L26   L27         2     R41C126C  GR_PCLK2_0                LVDS25    DIFFRESISTOR=100
``link_b_data[1]``  in     N30   N29         2     R41C126A  GR_PCLK2_1                LVDS25    DIFFRESISTOR=100
``link_b_data[2]``  in     K28   L29         2     R38C126C                            LVDS25    DIFFRESISTOR=100
``link_b_data[3]``  in     K27   K26         2     R38C126A                            LVDS25    DIFFRESISTOR=100
``link_b_data[4]``  in     H27   H28         2     R35C126A                            LVDS25    DIFFRESISTOR=100
``link_b_data[5]``  in     J29   K29         2     R32C126C                            LVDS25    DIFFRESISTOR=100
``link_b_data[6]``  in     L31   L30         2     R32C126A                            LVDS25    DIFFRESISTOR=100
``link_b_data[7]``  in     K31   J32         2     R29C126A                            LVDS25    DIFFRESISTOR=100
``ref_clk``         in     B3                0     R0C4A     ULC_GPLL1T_IN             LVCMOS33
``sdram_ck``        out    C17               0     R0C65A    PCLKT0_0                  LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_cke``       out    A16               0     R0C60B    GR_PCLK0_0                LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_cs_n``      out    D16               0     R0C58A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_ras_n``     out    C16               0     R0C58B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_cas_n``     out    F16               0     R0C56A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_we_n``      out    E16               0     R0C56B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_ba[0]``     out    C15               0     R0C54A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_ba[1]``     out    A15               0     R0C54B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_a[0]``      out    F15               0     R0C51A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_a[1]``      out    D15               0     R0C51B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_a[2]``      out    B14               0     R0C49A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_a[3]``      out    A14               0     R0C49B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_a[4]``      out    D14               0     R0C47A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_a[5]``      out    C14               0     R0C47B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_a[6]``      out    F14               0     R0C45A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_a[7]``      out    E14               0     R0C45B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_a[8]``      out    C13               0     R0C42A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_a[9]``      out    A13               0     R0C42B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_a[10]``     out    F13               0     R0C40A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_a[11]``     out    D13               0     R0C40B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_a[12]``     out    B11               0     R0C38A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dqm[0]``    out    D17               0     R0C65B    PCLKC0_0                  LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dqm[1]``    out    A17               0     R0C63A    PCLKT0_1                  LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dqm[2]``    out    B17               0     R0C63B    PCLKC0_1                  LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dqm[3]``    out    B16               0     R0C60A    GR_PCLK0_1                LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[0]``     inout  A20               1     R0C83A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[1]``     inout  C20               1     R0C83B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[2]``     inout  D20               1     R0C85A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[3]``     inout  F20               1     R0C85B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[4]``     inout  A22               1     R0C87A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[5]``     inout  B22               1     R0C87B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[6]``     inout  C22               1     R0C89A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[7]``     inout  D22               1     R0C89B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[8]``     inout  E22               1     R0C92A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[9]``     inout  F22               1     R0C92B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[10]``    inout  A23               1     R0C94A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[11]``    inout  B23               1     R0C94B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[12]``    inout  C23               1     R0C96A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[13]``    inout  D23               1     R0C96B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[14]``    inout  E23               1     R0C98A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[15]``    inout  F23               1     R0C98B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[16]``    inout  A24               1     R0C101A                             LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[17]``    inout  C24               1     R0C101B                             LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[18]``    inout  D24               1     R0C103A                             LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[19]``    inout  F24               1     R0C103B                             LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[20]``    inout  A25               1     R0C105A                             LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[21]``    inout  B25               1     R0C105B                             LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[22]``    inout  C25               1     R0C107A                             LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[23]``    inout  D25               1     R0C107B                             LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[24]``    inout  E25               1     R0C110A                             LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[25]``    inout  F25               1     R0C110B                             LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[26]``    inout  A26               1     R0C112A                             LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[27]``    inout  B26               1     R0C112B                             LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[28]``    inout  C26               1     R0C114A                             LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[29]``    inout  D26               1     R0C114B                             LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[30]``    inout  A28               1     R0C116A                             LVCMOS33  DRIVE=8 SLEWRATE=FAST
``sdram_dq[31]``    inout  A29               1     R0C116B                             LVCMOS33  DRIVE=8 SLEWRATE=FAST
``rgmii_rxc``       in     A18               1     R0C71A    PCLKT1_0                  LVCMOS33
``rgmii_rx_ctl``    in     C18               1     R0C71B    PCLKC1_0                  LVCMOS33
``rgmii_rxd[0]``    in     E17               1     R0C69A    PCLKT1_1                  LVCMOS33
``rgmii_rxd[1]``    in     F17               1     R0C69B    PCLKC1_1                  LVCMOS33
``rgmii_rxd[2]``    in     D18               1     R0C74A    GR_PCLK1_0                LVCMOS33
``rgmii_rxd[3]``    in     F18               1     R0C74B    GR_PCLK1_1                LVCMOS33
``rgmii_txc``       out    A19               1     R0C76A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``rgmii_tx_ctl``    out    B19               1     R0C76B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``rgmii_txd[0]``    out    C19               1     R0C78A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``rgmii_txd[1]``    out    D19               1     R0C78B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``rgmii_txd[2]``    out    E19               1     R0C80A                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``rgmii_txd[3]``    out    F19               1     R0C80B                              LVCMOS33  DRIVE=8 SLEWRATE=FAST
``mdc``             out    A11               0     R0C38B                              LVCMOS33  DRIVE=4 SLEWRATE=SLOW
``mdio``            inout  D11               0     R0C36A                              LVCMOS33  DRIVE=4 SLEWRATE=SLOW PULLMODE=UP
``phy_reset_n``     out    C11               0     R0C36B                              LVCMOS33  DRIVE=4 SLEWRATE=SLOW
``phy_int_n``       in     F11               0     R0C33A                              LVCMOS33  PULLMODE=UP
``spi_sclk``        in     E11               0     R0C33B                              LVCMOS33  PULLMODE=DOWN
``spi_cs_n``        in     B10               0     R0C31A                              LVCMOS33  PULLMODE=UP
``spi_mosi``        in     A10               0     R0C31B                              LVCMOS33  PULLMODE=DOWN
``spi_miso``        out    D10               0     R0C29A                              LVCMOS33  DRIVE=4 SLEWRATE=SLOW
``host_irq_n``      out    C10               0     R0C29B                              LVCMOS33  DRIVE=4 SLEWRATE=SLOW OPENDRAIN=ON
``led[0]``          out    F10               0     R0C27A                              LVCMOS33  DRIVE=4 SLEWRATE=SLOW
``led[1]``          out    E10               0     R0C27B                              LVCMOS33  DRIVE=4 SLEWRATE=SLOW
``led[2]``          out    C9                0     R0C24A                              LVCMOS33  DRIVE=4 SLEWRATE=SLOW
``led[3]``          out    A9                0     R0C24B                              LVCMOS33  DRIVE=4 SLEWRATE=SLOW
``flash_cs_n``      out    AJ3               8     R95C15A   HOLDN/DI/BUSY/CSSPIN/CEN  LVCMOS33  DRIVE=8 SLEWRATE=FAST PULLMODE=UP
``flash_mosi``      out    AK2               8     R95C11B   D0/MOSI/IO0               LVCMOS33  DRIVE=8 SLEWRATE=FAST
``flash_miso``      in     AJ2               8     R95C11A   D1/MISO/IO1               LVCMOS33
``flash_clk``       out    CCLK              8               MCLK                      (MCLK)
==================  =====  ====  ==========  ====  ========  ========================  ========  ==================================


Checking
--------

``scripts/check_pins.py`` reads the constraint file, the port table of the
interface description, this document and the Trellis I/O database of the
LFE5U-85F (``iodb.json`` in the installed Trellis tree, never copied into the
repository). It exits with an error on any of the following:

* a line of the constraint file that is not one complete ``LOCATE``,
  ``IOBUF``, ``FREQUENCY`` or ``SYSCONFIG`` statement,
* a port of the interface without exactly one ``LOCATE`` and one ``IOBUF``,
  or a constraint on a name that is not a port,
* a ball that is not bonded in CABGA756, or that is used twice, counting the
  complement of every LVDS pair,
* a bank with more balls placed than it has, a port outside the bank of its
  interface (link A in bank 7, link B in bank 2, SDRAM data and RGMII in bank
  1, flash in bank 8, every other port in bank 0), or a bank whose I/O
  standards need more than one VCCIO or a VCCIO other than the bank table
  gives,
* an LVDS port on a complement PIO, outside banks 2, 3, 6 and 7, or without
  ``DIFFRESISTOR=100``,
* a clock input off the function in the clock table, a flash pin off CSSPIN,
  MOSI or MISO, or any other port on a PLL input, a VREF ball or a
  configuration ball,
* an ``IO_TYPE`` other than the standard of the interface, a setting or
  value that the ``IO_TYPE`` does not offer (``DRIVE`` is 4, 8, 12 or 16 for
  LVCMOS33), an output setting on an input, or an open-drain port without
  ``OPENDRAIN=ON``,
* a missing or different ``FREQUENCY`` on a clock input, or a ``FREQUENCY``
  on any other port,
* a ball count other than 127, or a table of this document that differs from
  the constraint file,
* a missing input file, the Trellis database included.

``make pins`` runs the checker and ``tests/test_check_pins.py``. The test
applies each edit in ``tests/cases/pins/`` to a copy of the constraint file
and requires the checker to fail with the error that the edit names. It also
places a stub with every port of the interface through nextpnr-ecp5 and
ecppack with the constraint file, without ``--lpf-allow-unconstrained``, so
that nextpnr itself accepts every constraint.
