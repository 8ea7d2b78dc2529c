Ethernet
--------

Frames
~~~~~~

The MAC sends Ethernet II frames with an IPv4 header and a UDP header. The
IPv4 header has no options, identification zero, DF set, TTL 64 and a
computed header checksum. The UDP checksum field is zero, and the source port
of a datagram equals its destination port. Frames shorter than 60 bytes are
padded with zeros, and every frame ends with the frame check sequence, sent
least significant byte first. Frames are separated by at least 12 idle bytes,
and frames that are queued leave exactly 12 bytes apart.

The destination MAC and IPv4 addresses, the source addresses and the ports
are host registers (see `Network settings`_). All multi-byte fields below are
big-endian.

Report datagram
~~~~~~~~~~~~~~~

One datagram per occasion, sent to the report port.

======  =====  ================================================================
Offset  Bytes  Field
======  =====  ================================================================
0       4      magic ``0x50524348`` (``PRCH``)
4       1      version, 1
5       1      type, 1 for a report
6       2      payload length in bytes
8       4      occasion number
12      4      start millisecond (``occasion_ms``)
16      1      beam number
17      1      repetitions
18      1      streams that contributed in every repetition, one bit each
19      1      flags: bit 0 no data, bit 1 stream invalid in some repetition,
               bit 2 occasions dropped since the last report
20      8      noise sum of root slots 0 and 1, 32 bits each, saturated
28      1      ``OFFSETS``
29      1      step
30      1      number of entries
31      1      reserved, zero
32      12n    entries
======  =====  ================================================================

A report with the no data flag has byte 18 zero and flag bit 1 set. Each
entry is 12 bytes.

======  =====  ================================================================
Offset  Bytes  Field
======  =====  ================================================================
0       1      preamble index ``p``
1       1      root slot
2       1      frequency offset ``f`` in bins (1.25 kHz), signed
3       1      residual ``D``, signed
4       2      timing in units of 0.78125 us
6       2      delay index ``t`` of the peak
8       4      peak, the profile value
======  =====  ================================================================

Readout datagram
~~~~~~~~~~~~~~~~

Readout datagrams go to the readout port and carry at most 1,472 bytes of
payload.

======  =====  ================================================================
Offset  Bytes  Field
======  =====  ================================================================
0       4      magic ``0x50524352`` (``PRCR``)
4       1      version, 1
5       1      type, 2 for readout
6       2      payload length in bytes
8       4      block (millisecond) number
12      2      first sample index in the block
14      1      stream mask of the request
15      1      flags: bit 0 block overwritten before it was read, bit 1 last
               datagram of the request
16      4n     samples, 16-bit I then 16-bit Q, stream-interleaved
======  =====  ================================================================

Arbitration
~~~~~~~~~~~

A report is offered to the transmitter only once all its words are in the
report FIFO, so a report frame never runs short of data. Reports have
priority over readout at frame boundaries. A frame that has started is always
completed, so a report that is offered in the cycle in which the longest
readout frame starts waits for that frame (1,526 bytes with its preamble), its
gap (12 bytes) and one cycle of arbitration. A report therefore starts at most
1,539 ``eth_tx_clk`` cycles (12.3 us) after it is offered.

An ARP reply waits for a report that is offered at the same time and goes
ahead of the next readout frame. It is 72 bytes long with its preamble, so
the 12.3 us bound of a report holds.

Report FIFO
~~~~~~~~~~~

The merge writes each report into ``report_path`` as 32-bit words in payload
order, with a last flag on the final word. The words cross into
``eth_tx_clk`` through a FIFO of 512 words of 33 bits, which holds 2.56
reports of the largest size (200 words, 64 entries). One cycle after the last
word, the word count of the report is written into a second FIFO of 16
entries, and the transmitter sees a report only while its count is present.
The count is 8 bits wide, and a report must also fit in the word FIFO, so
the largest report has a wide margin on both limits.

A word written into an empty word FIFO reaches its head four ``eth_tx_clk``
cycles after its write pointer leaves the two-flop synchronizer, and a count
reaches the head of its FIFO in three. A count can therefore be seen up to
two cycles before the last word of its report is at the head. The
transmitter takes at most one word per cycle, and the shortest report has 8
words, so its last word is at the head before the transmitter reaches it.
The word FIFO delivers one word per cycle while words are stored.

Network settings
~~~~~~~~~~~~~~~~

The board and host addresses and the two ports come from the register file
in ``dsp_clk`` and are used in ``eth_tx_clk`` without synchronization. Only
the enable bit of ``MAC_CTRL`` passes through a two-flop synchronizer. The
register file accepts writes to the addresses and ports only while the
enable bit is 0, so the paths from these registers are quasi-static and are
excluded from timing.

A frame that has started when the enable bit is cleared is completed. It
uses the settings only in its first 50 bytes, within 0.5 us of the clearing,
and the next register write lands at least one SPI transaction (5.6 us)
later, so the settings can be written as soon as the enable bit is 0. While
the bit is 0, complete reports are taken from the FIFO and dropped, so that
the search never stalls, and readout datagrams wait.

Readout source
~~~~~~~~~~~~~~

The readout framing hands datagrams to the transmitter in ``eth_tx_clk``. A
datagram is offered by asserting ``rdo_valid`` together with its header
fields, which stay stable until its final beat has been accepted. A beat is
accepted in a cycle with ``rdo_valid`` and ``rdo_ready`` both high. The
samples follow in ``rdo_words`` beats with ``rdo_last`` on the final one. A
datagram without samples is a single beat with ``rdo_last`` set, whose
``rdo_data`` is not sent.

=====================  =====  ==================================================
Signal                 Width  Meaning
=====================  =====  ==================================================
``rdo_valid``          1      a beat is offered
``rdo_ready``          1      the beat is accepted
``rdo_data``           32     sample word, sent most significant byte first
``rdo_last``           1      final beat of the datagram
``rdo_words``          9      samples in the datagram, 0 to 364
``rdo_block``          32     block number of the header
``rdo_first_sample``   16     first sample index of the header
``rdo_stream_mask``    8      stream mask of the header
``rdo_flags``          8      flags of the header
=====================  =====  ==================================================

Once asserted, ``rdo_valid`` must stay high until the final beat has been
accepted. If it is low when the transmitter needs a word, the frame ends with
two error bytes (``TX_EN`` and ``TX_ER`` both high), and the remaining beats
of the datagram are accepted and dropped.

Resets
~~~~~~

An ``eth_tx_clk`` reset stops the frame on the wire at once, and the link
partner discards it for its length or its frame check sequence. After the
release, the rest of a report that was cut is removed from the FIFO, the
reports queued behind it are sent whole, and the transmitter keeps the
12-byte gap before its first frame. The report FIFO and the frame counter are
not reset. The readout source is in the same domain and is reset with it.
The datagram whose frame is cut is dropped or sent again whole. No other
datagram is lost, repeated or reordered. The cut datagram is sent again if
the transmitter had not yet taken its first sample word, so one without
samples, whose single beat is taken when its frame starts, is always dropped.

A ``dsp_clk`` reset flushes the report FIFO, including reports that are
queued but not yet sent, because the merge may have left a report half
written. A report frame on the wire ends with two error bytes at its next
payload word, and ``REPORTS_SENT`` restarts at zero.

Frame counter
~~~~~~~~~~~~~

A report frame is counted once its last check byte has been sent. Dropped
reports and frames that were cut are not counted. The count crosses into
``dsp_clk`` as a 4-bit Gray counter, sampled through two flops. Report frames
are at least 84 byte times apart, so the counter moves at most one step
between samples. The ``dsp_clk`` side adds the difference of successive
samples to ``REPORTS_SENT`` and pulses ``report_counted`` for one cycle, which
drives the report-sent interrupt bit and the LED blink.

RGMII transmit
~~~~~~~~~~~~~~

The transmit pins are driven by ODDRX1F output registers clocked by
``eth_tx_clk``.

=================  =================  ======================
Pin                Rising edge        Falling edge
=================  =================  ======================
``rgmii_txd``      bits 3:0           bits 7:4
``rgmii_tx_ctl``   ``TX_EN``          ``TX_EN xor TX_ER``
=================  =================  ======================

``rgmii_txc`` comes from an ODDRX1F driven with 1 and 0 and clocked by the
90-degree copy of ``eth_tx_clk``. Each clock edge therefore lies 2 ns after
the data changes and 2 ns before the next change, and the PHY's own delay on
the transmit clock must be disabled. ``rgmii_txc`` keeps running through an
``eth_tx_clk`` reset. The output registers take the reset through a flop on
``eth_tx_clk``, so a reset inside a frame moves the pins on a clock edge and
never between edges. The receiver model of the testbenches counts a setup or
hold time under 1 ns at either clock edge as a timing error.

Transmit units
~~~~~~~~~~~~~~

``report_path`` holds the report FIFO and the frame counter, ``eth_tx``
builds and arbitrates the frames one byte per cycle, and ``rgmii_tx`` holds
the output registers. ``report_path`` has no ``eth_tx_clk`` reset input. Its
``eth_tx_clk`` side is reset by ``dsp_rst`` through a reset synchronizer, so
that an ``eth_tx_clk`` reset leaves the queued reports in place.

=====================  =====  ====  ===========================================
``report_path``        Width  Dir   Meaning
=====================  =====  ====  ===========================================
``dsp_clk``            1      in    write clock
``dsp_rst``            1      in    ``dsp_clk`` domain reset
``eth_clk``            1      in    ``eth_tx_clk``, read clock
``rpt_valid``          1      in    ``dsp_clk``, a report word is offered
``rpt_data``           32     in    ``dsp_clk``, report word
``rpt_last``           1      in    ``dsp_clk``, final word of the report
``rpt_ready``          1      out   ``dsp_clk``, the word is accepted
``reports_sent``       32     out   ``dsp_clk``, value of ``REPORTS_SENT``
``report_counted``     1      out   ``dsp_clk``, strobe per counted frame
``report_available``   1      out   a whole report is queued
``report_words``       8      out   word count of that report
``report_valid``       1      out   a word is at the FIFO head
``report_data``        32     out   word at the head
``report_last``        1      out   final word of its report
``report_ready``       1      in    the head word is taken
``report_open``        1      in    the transmitter is taking a report
``report_sent``        1      in    strobe per report frame sent
=====================  =====  ====  ===========================================

``eth_tx`` takes the ``eth_tx_clk`` side of the table above with the
directions reversed, the readout source signals, the network settings with
``enable``, and the ARP reply request: ``arp_request`` is a level in
``eth_tx_clk`` with ``arp_mac`` (48) and ``arp_ip`` (32) stable while it is
high, and ``eth_tx`` pulses ``arp_sent`` after the reply's last check byte. It drives ``tx_en``, ``tx_er`` and
``tx_data`` (8 bits), one byte per cycle including the preamble. ``rgmii_tx``
takes these three, ``clk``, ``clk90`` and ``rst``, and drives the RGMII
transmit pins.

Receive
~~~~~~~

``rgmii_rxc`` is the PHY's receive clock, ``eth_rx_clk``. The design expects
the PHY to delay it by 2 ns against the data (RGMII-ID receive mode), so
that each clock edge lies near the middle of its data bit at the pins. The
data and control pins pass through DELAYG cells in ``SCLK_CENTERED`` mode,
whose static delay matches the insertion of the receive clock, and are
captured on both edges by IDDRX1F input registers clocked by
``eth_rx_clk``. The timing budget is in the implementation document.

The board's PHY is *assumed* to be a DP83867-class part. Its receive clock
delay is set by the host over MDIO before the MAC is enabled, with the
extended register access of that part (``REGCR`` at register 13, ``ADDAR``
at register 14). The addresses and values below are taken from the DP83867
data sheet (Register Maps) and must be checked against the PHY fitted.

====  ========  ========  =================================================
Step  Register  Value     Purpose
====  ========  ========  =================================================
1     13        0x001F    address function, device address 31
2     14        0x0032    ``RGMIICTL``
3     13        0x401F    data function, no post increment
4     14        0x00D1    RGMII enabled (bit 7), receive clock delay on
                          (bit 0), transmit clock delay off (bit 1), FIFO
                          thresholds at their reset value
5     13        0x001F    address function
6     14        0x0086    ``RGMIIDCTL``
7     13        0x401F    data function
8     14        0x0077    receive clock delay 2.00 ns (bits 3:0)
====  ========  ========  =================================================

The transmit clock delay stays off because ``rgmii_txc`` already leaves the
FPGA 2 ns after the data (see Transmit). The host reads both registers back
through the same sequence with a read in the last step.

=================  =================  ======================
Pin                Rising edge        Falling edge
=================  =================  ======================
``rgmii_rxd``      bits 3:0           bits 7:4
``rgmii_rx_ctl``   ``RX_DV``          ``RX_DV xor RX_ER``
=================  =================  ======================

A frame starts with at least one preamble byte ``0x55`` and the start byte
``0xD5``, and ends when ``RX_DV`` falls. Its frame check sequence is checked
over the bytes from the destination address to the end. A frame with a bad
check sequence, a byte with ``RX_ER``, a wrong start or fewer than 64 bytes
is an error frame. A frame of more than 1,522 bytes is an error frame as
well. Every frame is counted in exactly one of the counters below.

==================  ========================================================
Counter             Frames
==================  ========================================================
``RX_FRAMES``       good frames, whatever their content
``RX_ERRORS``       error frames
``RX_DROPPED``      good frames that are not an ARP request for
                    ``BOARD_IP``, or that arrive while ``MAC_CTRL`` bit 0
                    is clear or a reply is still pending
``ARP_REPLIES``     ARP requests answered
==================  ========================================================

``RX_FRAMES`` also counts the frames of the other two lines (good frames),
so ``RX_FRAMES = RX_DROPPED + ARP_REPLIES``. The counters are kept in the
``dsp_clk`` domain. The receive side carries the counts since its last
transfer across a request and acknowledge handshake, so frames that end
while a transfer is in flight are counted with the next one.

An ARP request is a good frame to the broadcast address or to the board
address with type ``0x0806``, hardware type 1, protocol type ``0x0800``,
lengths 6 and 4, operation 1 and target protocol address ``BOARD_IP``. Its
sender hardware and protocol addresses cross to ``eth_tx_clk`` by a request
and acknowledge handshake with the data held, and the transmitter sends one
reply.

=======  =====  =============================================================
Offset   Bytes  ARP reply field
=======  =====  =============================================================
0        6      destination, the requester's hardware address
6        6      source, ``BOARD_MAC``
12       2      type ``0x0806``
14       8      hardware type 1, protocol ``0x0800``, lengths 6 and 4,
                operation 2
22       6      sender hardware address, ``BOARD_MAC``
28       4      sender protocol address, ``BOARD_IP``
32       6      target hardware address, the requester's
38       4      target protocol address, the requester's
42       18     zero padding
=======  =====  =============================================================

One reply can be pending. The ``eth_tx_clk`` side takes it only while the
MAC is enabled and clears it when the reply has been sent.

An ``eth_rx_clk`` reset drops the frame in progress without counting it and
leaves the counters and a pending reply in place. After the release the
receiver waits for ``RX_DV`` low before it takes a frame, so the first frame
is whole. The transmit side is not affected. A reset of any of the three
domains also resets the handshakes, so the counts or a reply request of a
frame that ended within about ten cycles before the reset are lost. An
``eth_tx_clk`` reset clears a pending reply, which is then counted in
``ARP_REPLIES`` but not sent, and the requester repeats its request.

Management interface
~~~~~~~~~~~~~~~~~~~~

The MDIO master sends clause 22 frames (32 preamble ones, start ``01``,
operation ``10`` read or ``01`` write, PHY address, register address,
turnaround and 16 data bits). ``mdc`` runs at ``dsp_clk`` / 48 (2.34 MHz)
during a frame and is low between frames. ``mdio`` is driven on the falling
edge of ``mdc``, and read data is sampled one ``dsp_clk`` cycle before the
rising edge. The master releases ``mdio`` for the turnaround and data of a
read. The pin is pulled up on the board.

``phy_reset_n`` is low while the ``dsp_clk`` domain is in reset and while
``PHY_CTRL`` bit 0 is set. A ``dsp_clk`` reset from the ``RESET`` register
lasts about 16 cycles, shorter than a PHY's reset pulse, so the host resets
the PHY through ``PHY_CTRL``. ``phy_int_n`` passes through a two-flop
synchronizer, and the PHY interrupt bit of ``IRQ_STATUS`` is set in every
cycle in which it is low.
