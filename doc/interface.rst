PRACH detector image interface
==============================

This document gives every port and register of the image and what is seen at
them. Signal formats on the links and in the datagrams are defined in the
specification.

Ports
-----

The ball of every port is in the pin plan. An LVDS port is one port of the
design on a pair of balls.

=======================  =====  ========  ==========  ==========================
Port                     Width  Dir       Standard    Function
=======================  =====  ========  ==========  ==========================
``link_a_fclk``          1      in        LVDS25      link A forwarded clock
``link_a_frame``         1      in        LVDS25      link A frame lane
``link_a_data``          8      in        LVDS25      link A data lanes
``link_b_fclk``          1      in        LVDS25      link B forwarded clock
``link_b_frame``         1      in        LVDS25      link B frame lane
``link_b_data``          8      in        LVDS25      link B data lanes
``ref_clk``              1      in        LVCMOS33    25 MHz reference
``sdram_ck``             1      out       LVCMOS33    SDRAM clock
``sdram_cke``            1      out       LVCMOS33    clock enable
``sdram_cs_n``           1      out       LVCMOS33    chip select
``sdram_ras_n``          1      out       LVCMOS33    row strobe
``sdram_cas_n``          1      out       LVCMOS33    column strobe
``sdram_we_n``           1      out       LVCMOS33    write enable
``sdram_ba``             2      out       LVCMOS33    bank address
``sdram_a``              13     out       LVCMOS33    address
``sdram_dqm``            4      out       LVCMOS33    byte masks
``sdram_dq``             32     inout     LVCMOS33    data
``rgmii_txc``            1      out       LVCMOS33    transmit clock
``rgmii_tx_ctl``         1      out       LVCMOS33    transmit control
``rgmii_txd``            4      out       LVCMOS33    transmit data
``rgmii_rxc``            1      in        LVCMOS33    receive clock
``rgmii_rx_ctl``         1      in        LVCMOS33    receive control
``rgmii_rxd``            4      in        LVCMOS33    receive data
``mdc``                  1      out       LVCMOS33    management clock
``mdio``                 1      inout     LVCMOS33    management data
``phy_reset_n``          1      out       LVCMOS33    PHY reset
``phy_int_n``            1      in        LVCMOS33    PHY interrupt
``spi_sclk``             1      in        LVCMOS33    host SPI clock
``spi_cs_n``             1      in        LVCMOS33    host SPI chip select
``spi_mosi``             1      in        LVCMOS33    host SPI data in
``spi_miso``             1      out       LVCMOS33    host SPI data out
``host_irq_n``           1      out       LVCMOS33    host interrupt, open drain
``led``                  4      out       LVCMOS33    status LEDs
``flash_cs_n``           1      out       LVCMOS33    configuration flash select
``flash_mosi``           1      out       LVCMOS33    configuration flash data in
``flash_miso``           1      in        LVCMOS33    configuration flash data out
``flash_clk``            1      out       (MCLK)      through USRMCLK, no ball
=======================  =====  ========  ==========  ==========================

The LEDs show link A locked, link B locked, ``dsp_clk`` PLL locked and a
blink on every report sent.

Registers
---------

Addresses are 15-bit word addresses and every register is 32 bits. Unused bits
read as zero, unmapped addresses read as zero and writes to them are ignored.
A write-only (WO) register reads as zero. Every register resets to zero in a
``dsp_clk`` reset. A read returns the value at the 16th rising edge of its SPI
frame, and a write takes effect after the 56th.

General
~~~~~~~

=======  ====================  ====  =========================================
Address  Name                  Type  Content
=======  ====================  ====  =========================================
0x0000   ``ID``                RO    ``0x50524348``
0x0001   ``BUILD``             RO    bits 7:0 ``OFFSETS``, bits 15:8 format
                                     version (1)
0x0002   ``STATUS``            RO    bit 0 link A locked, 1 link B locked,
                                     2 group A valid, 3 group B valid,
                                     4 PLL 0 locked, 5 PLL 1 locked,
                                     6 schedule running
0x0003   ``RESET``             WO    one bit per domain, writing 1 pulses its
                                     reset for 16 ``dsp_clk`` cycles: 0 link
                                     A, 1 link B, 2 ``eth_tx_clk``, 3
                                     ``eth_rx_clk``, 4 ``sdram_clk``, 5
                                     ``dsp_clk``
0x0004   ``IRQ_STATUS``        RW1C  bit 0 report sent, 1 commit done, 2
                                     link lost, 3 occasion dropped, 4 PHY
                                     interrupt, 5 MDIO done, 6 readout
                                     done, 7 flash command done
0x0005   ``IRQ_ENABLE``        RW    same bits, ``host_irq_n`` is low while
                                     an enabled bit is set
0x0006   ``OCCASION_MS``       RO    current ``occasion_ms``
0x0007   ``VERSION``           RO    bits 15:8 major and bits 7:0 minor
                                     release number
0x0008   ``SOURCE``            RO    first 32 bits (eight hex digits) of the
                                     commit the image was built from
0x0009   ``IMAGE``             RO    bit 0 image kind (0 primary, 1 golden),
                                     bit 1 built from a tree with uncommitted
                                     changes, bits 15:8 ``OFFSETS``
=======  ====================  ====  =========================================

``VERSION``, ``SOURCE`` and ``IMAGE`` are fixed in the bitstream and do not
change in a reset. An image built without git reads ``SOURCE`` = 0 with
``IMAGE`` bit 1 set. ``VERSION`` = 0 marks a netlist that was never stamped,
which only a simulation can show.

Schedule and commit
~~~~~~~~~~~~~~~~~~~

The schedule, sequence and beam registers write the shadow tables and read
back the shadow values. They refuse writes while a commit check runs.

=======  ====================  ====  =========================================
Address  Name                  Type  Content
=======  ====================  ====  =========================================
0x0010   ``SCHED_PERIOD``      RW    bits 10:0, period in milliseconds, 1 to
                                     1,024
0x0011   ``SCHED_START``       RW    start millisecond
0x0012   ``SCHED_LENGTH``      RW    bits 4:0, sequence length, 1 to 16, 0
                                     stops
0x0013   ``COMMIT``            WO    writing 1 starts the commit checks,
                                     ignored while they run
0x0014   ``COMMIT_STATUS``     RO    see below
0x0015   ``DROPPED``           RO    occasions dropped for want of a record
                                     or a passed fill millisecond
0x0020   ``SEQUENCE[0..15]``   RW    bits 3:0, beam number
=======  ====================  ====  =========================================

=========  ===================================================================
Bits       ``COMMIT_STATUS`` content
=========  ===================================================================
0          busy, the checks run
1          the last commit was accepted
2          the last commit was rejected
3          a shadow write was refused during the last check
7:4        failed check: 1 order, 2 spacing, 3 settling, 4 record, 5 beam,
           6 schedule
11:8       beam of the occasion in bits 31:16
31:16      occasion number, low 16 bits, of the failure, or of the first
           occasion under the new settings when accepted
=========  ===================================================================

Beam table
~~~~~~~~~~

Beam ``b`` (0 to 15) occupies addresses ``0x0100 + 16 b`` to
``0x0109 + 16 b``.

======  =====================  ===============================================
Offset  Name                   Content
======  =====================  ===============================================
0       ``FREQ``               frequency word, signed
1       ``DRIFT``              drift word, signed
2       ``DELAY``              bits 11:0
3       ``ROOTS``              bits 9:0 ``root0``, bits 25:16 ``root1``
4       ``NCS``                bits 9:0
5       ``STEP``               bits 3:0
6       ``REPETITIONS``        bits 4:0
7       ``THRESHOLD``          bits 15:0
8       ``MASK_LO``            preambles 0 to 31
9       ``MASK_HI``            preambles 32 to 63
======  =====================  ===============================================

Root, cyclic shift and grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The search reads every whole-bin offset of the beam's span, so a preamble is
seen at every reading. At the reading ``d`` bins from the preamble its timing
is moved by ``-v d`` sequence samples, where ``v`` is the inverse of the root
modulo 839 (specification, Search, merge and detection, Delay and frequency
ridge). The host chooses ``ROOTS``, ``NCS``, ``STEP`` and the mask of each
beam by the rule below. In it ``W = OFFSETS * STEP``, and ``|x|`` is the
distance of ``x`` from the nearest multiple of 839.

1. ``STEP`` is the smallest step whose span of ``W`` bins of 1.25 kHz covers
   the residual frequency error of the beam after its Doppler and drift
   words.
2. For each root, ``R(u)`` is the smallest ``|v d|`` over ``d = 1 .. W``. The
   timing of every preamble is unique when ``1 <= NCS <= R(u)`` for both
   roots. ``R(u)`` cannot exceed ``839 / (W + 1)``, so the step is kept as
   small as the first point allows.
3. Each report entry names the transmitted preamble only when no enabled
   preamble reaches the zone of another enabled preamble of its root. Zones
   ``z1`` and ``z2`` of a root are apart when ``|v d - (z2 - z1) NCS| >= NCS``
   for every ``d = -W .. W``, and the mask enables only zones that are
   pairwise apart.

``host/prach_host/alias.py`` computes the rule. ``timing_unique`` and
``aliases_apart`` check points 2 and 3 for a beam, ``ridge_distance`` gives
``R(u)``, and ``alias_table`` lists for every enabled preamble the readings
that fall in its own zone and the enabled preambles that it reaches, each with
``d`` and the timing shift.

A beam that fails point 2 still detects its preambles, but an entry can carry
a timing that is off by a multiple of ``v`` samples modulo 839 and the
frequency of the same reading. A beam that fails point 3 can report one
transmitted preamble as several entries, and the image cannot tell which of
them was sent. The host can group such entries with ``alias_table``.

The cyclic shift of one subcarrier of Doppler, which the restricted sets of
3GPP TS 38.211 (Physical channels and modulation, PRACH sequence generation)
call ``d_u``, is ``|v|``. The restricted sets keep the zones clear of the
readings at ``d = 1`` (type A) or ``d = 1`` and 2 (type B). The grid reaches
``|d| = W``, so point 3 applies the same test to every ``d`` up to ``W``, and
a restricted set alone does not meet it.

The examples below use step 1. At 21 offsets roots 552 and 22 (``v`` = 38
and 267) give ``R = 38``, the largest possible, because ``|38 d|`` and
``|267 d|`` first reach 38 at ``d = 1`` and ``d = 3`` (801 is 38 from 839). At
23 offsets roots 24 and 74 (``v`` = 35 and 805) give ``R = 34``, with
``|35 * 23| = 34`` and ``|805| = 34``. The last row is a step-8 beam for
comparison, whose preambles have 19 to 27 readings in their own zone.

=====  ====  ========  =====  ====  ==========================  ======  =====
Build  Step  Roots     R      NCS   Enabled preambles           Timing  Apart
=====  ====  ========  =====  ====  ==========================  ======  =====
21     1     552, 22   38     38    0 to 43 (22 per root)       unique  no
21     1     552, 22   38     18    0, 1, 46, 47                unique  yes
23     1     24, 74    34     32    0 to 51 (26 per root)       unique  no
23     1     24, 74    34     15    0, 1, 55, 56                unique  yes
21     8     129, 700  1      26    0 to 63                     no      no
=====  ====  ========  =====  ====  ==========================  ======  =====

With ``v = 38`` equal to ``NCS = 38``, reading ``d`` moves a preamble of root
552 by exactly ``d`` zones for ``|d|`` up to 11, so every other zone of the
root is reached and only one zone per root is apart at that cyclic shift.
Two zones per root are apart at ``NCS = 18`` for 21 offsets and at
``NCS = 15`` for 23 offsets, and no larger set is apart at step 1 with any
root whose ``R`` allows these cyclic shifts.

Links
~~~~~

==============  =====================  ====  ==================================
Address         Name                   Type  Content
==============  =====================  ====  ==================================
0x0200 + lane   ``LANE_DELAY_A``       RW    bits 6:0, tap 0 to 127 of link A
                                             lane (0 to 7 data, 8 frame)
0x0210 + lane   ``LANE_DELAY_B``       RW    same for link B
0x0220          ``LINK_A_ERRORS``      RO    bits 15:0 bad frame words, 31:16
                                             marker errors
0x0221          ``LINK_A_RESYNCS``     RO    framing failures and clock losses
0x0222          ``LINK_B_ERRORS``      RO    as link A
0x0223          ``LINK_B_RESYNCS``     RO    as link A
0x0224          ``LANE_PATTERN``       RW    bits 15:0, expected data lane
                                             word of the lane check
0x0225          ``LANE_CHECK``         WO    bit 0 check link A, bit 1 check
                                             link B, bits 31:16 length in
                                             sample periods (0 is 65,536)
0x0226          ``LANE_CHECK_STATUS``  RO    bit 0 link A check running, 1
                                             link B running, 2 the last link
                                             A check ended valid, 3 the same
                                             for link B
0x0227          ``LANE_COUNTS_A``      RO    bits 4 l + 3 to 4 l, words of
                                             data lane l that differed from
                                             the pattern, 0 to 15
0x0228          ``LANE_COUNTS_B``      RO    as link A
==============  =====================  ====  ==================================

A write to a lane delay starts the load and step sequence of its group. A
write to ``LANE_CHECK`` clears the valid bit and the counts of each group it
starts. The lane check and the procedure that uses it are described in the
specification.

Network
~~~~~~~

The address and port registers refuse writes while ``MAC_CTRL`` bit 0 is set.

=======  ====================  ====  =========================================
Address  Name                  Type  Content
=======  ====================  ====  =========================================
0x0300   ``MAC_CTRL``          RW    bit 0 enable
0x0301   ``BOARD_MAC_HI``      RW    bits 15:0
0x0302   ``BOARD_MAC_LO``      RW    bits 31:0
0x0303   ``HOST_MAC_HI``       RW    bits 15:0
0x0304   ``HOST_MAC_LO``       RW    bits 31:0
0x0305   ``BOARD_IP``          RW    IPv4 address
0x0306   ``HOST_IP``           RW    IPv4 address
0x0307   ``PORTS``             RW    bits 15:0 report port, 31:16 readout
                                     port (the same ports are the sources)
0x0308   ``REPORTS_SENT``      RO    count
0x0309   ``RX_FRAMES``         RO    good frames received
0x030A   ``RX_ERRORS``         RO    error frames
0x030B   ``RX_DROPPED``        RO    good frames not answered
0x030C   ``ARP_REPLIES``       RO    ARP requests answered
0x0310   ``MDIO_COMMAND``      WO    bits 15:0 write data, 20:16 register,
                                     25:21 PHY address, 26 read; starts a
                                     frame
0x0311   ``MDIO_STATUS``       RO    bit 0 busy, 1 the last command was
                                     refused, bits 31:16 read data
0x0312   ``PHY_CTRL``          RW    bit 0 hold the PHY in reset
=======  ====================  ====  =========================================

The receive counters and the MDIO and PHY registers are described in the
specification. A write to ``MDIO_COMMAND`` while a frame runs is refused.

Readout
~~~~~~~

=======  ====================  ====  =========================================
Address  Name                  Type  Content
=======  ====================  ====  =========================================
0x0400   ``READOUT_FIRST``     RW    first block (millisecond number)
0x0401   ``READOUT_COUNT``     RW    bits 9:0, number of blocks
0x0402   ``READOUT_MASK``      RW    bits 7:0, streams
0x0403   ``READOUT_CTRL``      RW    bit 0 freeze capture
0x0404   ``READOUT_START``     WO    writing 1 requests a readout of the
                                     three registers above
0x0405   ``READOUT_STATE``     RO    bit 0 readout in progress, 1 the last
                                     request was refused, 2 the last
                                     readout was cut by an ``sdram_clk``
                                     reset
=======  ====================  ====  =========================================

The request carries the values of ``READOUT_FIRST``, ``READOUT_COUNT`` and
``READOUT_MASK`` at the write to ``READOUT_START``, so they can be written
again during a readout.

Flash update
~~~~~~~~~~~~

=============  ====================  ====  ==================================
Address        Name                  Type  Content
=============  ====================  ====  ==================================
0x0500         ``FLASH_COMMAND``     WO    bits 7:0 opcode, starts the
                                           command
0x0501         ``FLASH_ADDRESS``     RW    bits 23:0 byte address
0x0502         ``FLASH_LENGTH``      RW    bits 8:0 data bytes of a read or
                                           page program, 1 to 256
0x0503         ``FLASH_STATUS``      RO    bit 0 busy, 1 the last command was
                                           refused, 2 CRC running, 3 CRC
                                           equals ``CRC_EXPECT``, bits 15:8
                                           status register of the last read
                                           status command
0x0504         ``FLASH_REFUSED``     RO    commands refused
0x0505         ``CRC_START``         WO    writing 1 starts a CRC-32 over
                                           ``CRC_LENGTH`` bytes from
                                           ``FLASH_ADDRESS``
0x0506         ``CRC_LENGTH``        RW    bits 23:0 bytes
0x0507         ``CRC_EXPECT``        RW    expected CRC-32
0x0508         ``CRC_RESULT``        RO    CRC-32 of the last run
0x0540 + i     ``FLASH_DATA[i]``     RW    data buffer, i = 0 to 63, page
                                           byte ``4 i`` in bits 31:24
=============  ====================  ====  ==================================

The bridge rule, the layout of the flash and the CRC are in the
specification. A write to ``FLASH_COMMAND`` or ``CRC_START`` while the bridge
is busy is refused and counted.

Start-up sequence
-----------------

After configuration the host brings the image into service in the order of
the table below. Each step relies on the steps before it, and the host goes
on only once it has seen the condition of the step. A poll reads the register
again until the condition holds or the limit has passed, counted from the
start of the poll. An SPI transaction takes 5.6 us, so a poll needs no pause
of its own. The host can wait on ``host_irq_n`` instead of polling where an
interrupt bit is named.

====  ==========================  =====================================  ========
Step  Action                      Condition to go on                     Limit
====  ==========================  =====================================  ========
1     clocks and identity         ``ID`` reads ``0x50524348``, then      50 ms
                                  ``STATUS`` bits 5:4 read 11            each
2     PHY reset                   ``PHY_CTRL`` reads 1 during the        fixed
                                  pulse, then the PHY's settling time    waits
3     PHY receive clock delay     ``MDIO_STATUS`` bits 1:0 read 00       100 us
                                  after every frame, and the read-back   per
                                  values of the table below              frame
4     lane taps                   ``LANE_CHECK_STATUS`` bits 3:2 read    3 ms,
                                  11 and both ``LANE_COUNTS`` read 0,    10 ms
                                  then ``STATUS`` bits 3:0 read 1111     last
5     beams, schedule, commit     ``COMMIT_STATUS`` bits 3:0 read 0010   100 us
6     occasion timing             ``STATUS`` bit 6 reads 1 and           none
                                  ``COMMIT_STATUS`` names the first
                                  occasion
7     MAC enable                  PHY link up, network registers read    5 s
                                  back as written
8     first report                ``REPORTS_SENT`` reads 1 and           see
                                  ``IRQ_STATUS`` bit 0 reads 1           below
====  ==========================  =====================================  ========

Readout and the flash update are requests that the host makes at any time
after step 7.

Clocks
~~~~~~

The register port answers once the power-on count (2,048 ``ref_clk``
cycles, 82 us) has ended and PLL 0 has locked, because the ``dsp_clk`` domain
is held in reset until then, and a read before that does not return the
ID. The host polls ``ID`` and then checks that ``BUILD`` bits 7:0 give the
``OFFSETS`` and bits 15:8 the format version that its driver expects. It
reads ``VERSION``, ``SOURCE`` and ``IMAGE`` and logs them, because they tell
which image came up. ``IMAGE`` bit 0 set means that the primary image failed
to load and the device runs the golden image. ``STATUS`` bit 4 is always
set once the port answers. Bit 5 shows PLL 1, which clocks ``eth_tx_clk`` and
``sdram_clk``, and the MAC, capture and readout stay in reset until it is
set. The limit of 50 ms is far above the power-on count and the lock time
(*assumed*).

PHY
~~~

``phy_reset_n`` is low only while the ``dsp_clk`` domain is in reset, so at
power-on the PHY sees a reset pulse of uncertain length. The host writes
``PHY_CTRL`` = 1, reads it back, waits 10 us, writes ``PHY_CTRL`` = 0 and
waits 200 us before the first MDIO frame. Both waits are *assumed* figures
for a DP83867-class part and must be checked against the PHY fitted.

The receive clock delay is then written with the eight MDIO writes given in
the specification (Ethernet, Receive). Each write is one ``MDIO_COMMAND``
with bit 26 clear, the PHY address of the board in bits 25:21, the register
in bits 20:16 and the value in bits 15:0. A frame takes 64 ``mdc`` periods
(27.3 us). After each command the host polls ``MDIO_STATUS`` until bit 0 is
clear and checks that bit 1 is clear, and it writes the next command only
then. The host then reads both registers back. It repeats steps 1 to 3 and
5 to 7 of that table and replaces steps 4 and 8 with reads of register 14
(bit 26 set), whose value appears in ``MDIO_STATUS`` bits 31:16.

==============  ==================  ==========================================
Register        Bits checked        Value read back
==============  ==================  ==========================================
``RGMIICTL``    7, 1, 0             1, 0, 1 (RGMII on, transmit clock delay
                                    off, receive clock delay on)
``RGMIIDCTL``   3:0                 ``0x7`` (2.00 ns)
==============  ==================  ==========================================

A PHY that does not answer leaves ``mdio`` to its pull-up, so every read
returns ``0xFFFF``.

Lane taps
~~~~~~~~~

The taps of every lane are found once, at the board's first bring-up, with
the lane tap procedure of the specification (Link receiver, Lane tap
procedure), and the host keeps them for the board. At every later start the
stored taps are written and confirmed by one lane check per group.

1. With both radio boards sending, poll ``STATUS`` until bits 1:0 are set.
2. Write the stored taps to ``LANE_DELAY_A`` (0x0200 to 0x0208) and
   ``LANE_DELAY_B`` (0x0210 to 0x0218), wait 10 us for the load and step
   sequence and poll ``STATUS`` until bits 1:0 are set again.
3. Ask both radio boards for the training pattern and write
   ``LANE_PATTERN`` = ``0xA35C``. Read ``LINK_A_ERRORS`` and
   ``LINK_B_ERRORS``.
4. Write ``LANE_CHECK`` = ``0x00000003``, which checks both groups for 65,536
   sample periods (2.13 ms), and poll ``LANE_CHECK_STATUS`` until bits 1:0
   are clear.
5. Both valid bits (``LANE_CHECK_STATUS`` bits 3:2) must be set,
   ``LANE_COUNTS_A`` and ``LANE_COUNTS_B`` must read zero, and bits 15:0 of
   ``LINK_A_ERRORS`` and ``LINK_B_ERRORS`` must read as in step 3.
6. Return both radio boards to sample data and poll ``STATUS`` until bits 3:0
   are set, for up to 10 ms (``RESYNC_LIMIT``).

The limit of every other poll is 3 ms, three marker periods. The front end
and capture take the pattern like sample data. The decimating filter holds
119 link samples (3.9 us), so windows are correct once the pattern has ended,
but the blocks captured while it ran hold the pattern. The pattern must
therefore end before the first occasion of step 5 starts.

Schedule
~~~~~~~~

The host writes the beams (``0x0100 + 16 b``, offsets 0 to 9), the sequence
entries, ``SCHED_PERIOD`` and ``SCHED_LENGTH``. It then reads
``OCCASION_MS`` and writes ``SCHED_START`` = ``OCCASION_MS + 4`` or later,
writes ``COMMIT`` = 1 and polls ``COMMIT_STATUS`` until bit 0 is clear. The
checks take under 2,500 cycles (22 us). Bit 1 must then be set and bits 3
and 2 clear.

The lead of 4 ms holds when the writes from the read of ``OCCASION_MS`` to
the end of the commit take less than 1 ms. The horizon is then at most
``OCCASION_MS + 2`` at the end of the checks, and the fill millisecond of
occasion 0 (``SCHED_START - 1``) is after it. A shorter lead does not fail,
but the occasions whose fill has passed are skipped.

Occasion timing
~~~~~~~~~~~~~~~

After the commit, ``STATUS`` bit 6 is set. ``COMMIT_STATUS`` bits 31:16 give
the first occasion ``q0`` under the new settings (0 with the lead above) and
bits 11:8 its beam. Occasion ``q`` starts in millisecond
``SCHED_START + q SCHED_PERIOD``, and its report carries ``q`` and that
millisecond. The host reads ``DROPPED`` as its baseline, and while both
links are up it must not rise.

MAC enable
~~~~~~~~~~

The host reads the PHY's status register (register 1) until bit 2, link
up, is set. This waits for autonegotiation, for up to 5 s (*assumed*). It
writes ``MAC_CTRL`` = 0, which matters only when the driver restarts without
a reset, then the six address and port registers, and reads each one back.
``MAC_CTRL`` = 1 comes last. A report that is complete while ``MAC_CTRL`` bit
0 is clear is dropped, so the MAC must be enabled before the last window of
occasion ``q0`` ends. With the lead above the MAC step has at least 3 ms.

First report
~~~~~~~~~~~~

The report of occasion ``q0`` arrives at the report port within 2 ms of the
end of its last window, that is before millisecond
``SCHED_START + q0 SCHED_PERIOD + repetitions + 2`` ends, with
``repetitions`` of its beam. ``REPORTS_SENT`` reads 1 and ``IRQ_STATUS`` bit
0 is set. The host clears the bit with a write of 1. Later reports follow
every ``SCHED_PERIOD`` milliseconds.

Readout
~~~~~~~

Block ``b`` holds millisecond ``b`` and is complete once ``OCCASION_MS`` has
passed ``b``. It is kept until ``OCCASION_MS`` reaches ``b + 780``.

1. Poll ``READOUT_STATE`` until bit 0 is clear. To keep the blocks from
   being overwritten, write ``READOUT_CTRL`` = 1.
2. Write ``READOUT_FIRST``, ``READOUT_COUNT`` and ``READOUT_MASK``, then
   ``READOUT_START`` = 1. ``READOUT_STATE`` bit 1 must read 0.
3. Take the datagrams from the readout port until the one with flag bit 1,
   or poll ``READOUT_STATE`` until bit 0 is clear (interrupt bit 6). The
   limit is 0.82 ms for each block and each group that the mask touches,
   plus 1 ms.
4. Write ``READOUT_CTRL`` = 0 if capture was frozen.

A datagram with flag bit 0 set holds a block that was overwritten or not yet
complete, and the host requests it again with capture frozen.
``READOUT_STATE`` bit 2 shows a readout cut by an ``sdram_clk`` reset, and
the host requests the blocks that did not arrive.

Flash update
~~~~~~~~~~~~

The host writes a new primary image into the slot from 0x000000 and leaves
the golden image alone. Every command is a write of ``FLASH_COMMAND``, after
which the host polls ``FLASH_STATUS`` until bit 0 is clear and checks that
bit 1 is clear. Program and erase are each preceded by a write enable
(0x06), and are followed by read status commands (0x05) until bit 8 of
``FLASH_STATUS`` (the part's write in progress bit) is clear.

1. Erase every 64 KB sector that the image covers: ``FLASH_ADDRESS`` =
   sector address, write enable, sector erase (0xD8).
2. Program every page: 64 words into ``FLASH_DATA``, ``FLASH_ADDRESS`` =
   page address, ``FLASH_LENGTH`` = 256, write enable, page program (0x02).
3. Write ``FLASH_ADDRESS`` = 0, ``CRC_LENGTH`` = image length,
   ``CRC_EXPECT`` = CRC-32 of the image and ``CRC_START`` = 1. Poll
   ``FLASH_STATUS`` until bit 2 is clear. The run reads 0.57 us per byte.
   Bit 3 must then be set.
4. Reload the device (``PROGRAMN``) and begin again at step 1 of the start-up
   sequence.
5. Read ``IMAGE`` and ``SOURCE``. The update has taken effect when ``IMAGE``
   bit 0 reads 0 and ``VERSION``, ``SOURCE`` and ``IMAGE`` equal the values
   of the new image, which the build gives with its flash image. ``IMAGE``
   bit 0 set means that the new primary image did not load and the golden
   image runs, and the host repeats the update from step 1.

A page program keeps the bridge busy for about 150 us. The erase and program
times of the part bound the status polls (*assumed* 2 s per sector and 3 ms
per page). A refused command never reaches the flash, and the host stops the
update because the command broke the bridge rule. After a ``dsp_clk`` reset
or a failed CRC, the host erases and programs the slot again. If the device
loses power during an update, the primary image fails to load and the
configuration engine loads the golden image, from which the host repeats the
update. The golden image reads ``IMAGE`` bit 0 = 1 and keeps the flash
bridge, so the update can always be repeated from it.

On failure
~~~~~~~~~~

====  ======================================  =================================
Step  Seen                                    Action
====  ======================================  =================================
1     ``ID`` not read within the limit        reload the device once, then
                                              report a board fault
1     ``BUILD`` not as expected               stop, the image does not suit
                                              the driver
1     ``IMAGE`` bit 0 set                     the primary image did not load.
                                              Report it and write the primary
                                              slot again (flash update)
1     ``STATUS`` bit 5 clear                  report a clock fault, because
                                              Ethernet and capture stay in
                                              reset
3     ``MDIO_STATUS`` bit 1 set               wait for bit 0 to clear and
                                              write the command again
3     read-back ``0xFFFF`` or not as above    repeat from step 2 once, then
                                              report a PHY fault and leave
                                              the MAC disabled
4     a group does not lock                   report the group. The other
                                              group goes on, and the streams
                                              of the lost group are reported
                                              invalid
4     a check not valid, a count above zero   run the lane tap procedure for
      or a frame word error                   that group and store the new
                                              taps. A lane that stays closed
                                              is reported
4     a group not valid within 10 ms          write its ``RESET`` bit and
                                              repeat from step 4
5     ``COMMIT_STATUS`` bit 2 set             correct the check in bits 7:4
                                              for the occasion and beam named
                                              and commit again
5     ``COMMIT_STATUS`` bit 3 set             write the tables again and
                                              commit again
5     bit 0 still set after the limit         pulse the ``dsp_clk`` reset
                                              (``RESET`` bit 5) and begin
                                              again at step 1
8     no report within the limit              read ``STATUS``, ``DROPPED``
                                              and ``REPORTS_SENT``. A count
                                              that rose points to the network
                                              settings or the PHY link, a
                                              rise of ``DROPPED`` or a group
                                              not valid to the links
====  ======================================  =================================

Concurrent requests
-------------------

=================================  ===========================================
Requests                           Outcome
=================================  ===========================================
host write to a beam in use        The write goes to the shadow table only.
                                   Occasions with filled records keep their
                                   copy, and the write reaches later
                                   occasions at the next accepted commit.
commit during an occasion          The running occasion and any occasion
                                   already filled run to their end with the
                                   old settings. The new settings start at
                                   the first occasion whose fill is ahead and
                                   whose first window meets the checks
                                   against the old windows.
commit while a commit check runs   The second write to ``COMMIT`` is ignored,
                                   and shadow writes during the check are
                                   refused and flagged in ``COMMIT_STATUS``
                                   bit 3.
commit and a fill in one           The check is repeated against the new
millisecond                        state, so the result is the same as if the
                                   commit had come after the fill.
interrupt event and its clear in   The event wins and the bit stays set.
one cycle
record free and fill in one cycle  The free takes effect first, so the freed
                                   record can be filled.
lane delay write during a replay   The replay completes, then the new value
                                   is stepped from zero.
lane check start while the         Ignored for that group, the running check
group's check runs                 completes.
lane delay write or link reset     The check ends as not valid with zero
during a lane check                counts.
network write while the MAC is     Refused, the register keeps its value.
enabled
readout request during a readout   Refused, ``READOUT_STATE`` bit 1 is set
                                   and the running readout continues.
readout request during freeze      Accepted. No block is overwritten while
                                   the freeze holds, so a block that was
                                   complete when the freeze began is not
                                   flagged. The block in capture at that
                                   moment, and blocks never written, are.
freeze released during a readout   Capture resumes, and a block overwritten
                                   before it was read is flagged.
report and readout on the MAC      A frame that has started is completed, and
                                   a queued report goes before the next
                                   readout frame, so it waits at most 12.3 us.
                                   The order between a report and an ARP
                                   reply queued together is free.
flash command during an update     Refused and counted in
                                   ``FLASH_REFUSED``, and the running
                                   command completes.
readout during an MDIO frame or    Independent, both complete.
a flash command
ARP request while a reply is       The request is dropped and counted in
pending                            ``RX_DROPPED``.
SPI access in the first cycle      Served. A transaction whose chip select
after a ``dsp_clk`` reset          fell before the release is ignored to its
                                   end, and reads during the 512-cycle beam
                                   table sweep return zero.
SPI access during another          Served. Registers of a domain in reset
domain's reset                     keep their values, and a ``RESET`` write
                                   to a domain whose pulse runs restarts the
                                   16 cycles.
=================================  ===========================================
