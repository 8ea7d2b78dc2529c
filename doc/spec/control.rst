Register port
-------------

The host port is an SPI slave in mode 0 (clock idle low, data sampled on the
rising edge, most significant bit first). ``spi_sclk``, ``spi_cs_n`` and
``spi_mosi`` pass through three-flop synchronizers into ``dsp_clk`` and are
oversampled, so the SPI clock is not a clock domain of the design. A
transaction is 56 clocks with chip select low:

=========  ======  ============================================================
Bits       Count   Content
=========  ======  ============================================================
55         1       1 for a read, 0 for a write
54:40      15      word address
39:32      8       turnaround, ignored
31:0       32      write data from the host, or read data to the host
=========  ======  ============================================================

The register is read during the turnaround byte, so read data is the value at
the 16th rising edge. A write takes effect after the 56th rising edge. Clocks
after the 56th are ignored, and a transaction cut short by chip select going
high is discarded.

Timing
~~~~~~

======================================  ==================================
Quantity                                Value
======================================  ==================================
``spi_sclk`` frequency                  at most 10 MHz
``spi_sclk`` high and low time          at least 45 ns
``spi_cs_n`` high between frames        at least 45 ns
``spi_cs_n`` low to first rising edge   at least 45 ns
``spi_mosi`` setup and hold             20 ns around the rising edge
``spi_miso`` change                     3 to 4 ``dsp_clk`` cycles
                                        (27 to 36 ns) after the rising
                                        edge at the pin, plus pad delay
======================================  ==================================

``spi_miso`` moves after the rising edge that ends the previous bit, not after
the falling edge, because the synchronizers delay the slave's view of the
clock by three cycles. At 10 MHz it is stable for at least 64 ns before the
next rising edge. It is 0 outside the data bits of a read. ``spi_miso`` is
driven only while ``spi_cs_n`` is low. The output enable follows the pin
directly and not through the synchronizers, so the port releases the line as
soon as chip select rises.

Reset
~~~~~

The port serves a transaction only if it has seen chip select high after the
``dsp_clk`` reset was released. A transaction that began in reset is
therefore ignored to its end, and one whose chip select falls in the first
cycle after the release is served. The synchronizers carry no reset and show
the pins as they are at the release, so only a transaction whose chip select
fell in the last three cycles of the reset can be served as well.

After the reset the beam table is cleared by a sweep of 512 cycles. A read
during the sweep returns zero, which is the reset value, and no write can
arrive before it ends because 56 clocks at 10 MHz take 5.6 us.

Register bus
~~~~~~~~~~~~

The port is the only master of the register bus in ``dsp_clk``.

=============  =====  ====  ==================================================
Signal         Width  Dir   Meaning
=============  =====  ====  ==================================================
``bus_addr``   15     out   word address, set a cycle before its strobe and
                            held until the next transaction
``bus_wdata``  32     out   write data, valid with ``bus_we``
``bus_we``     1      out   strobe, write
``bus_re``     1      out   strobe, read
``bus_rdata``  32     in    read data, valid four cycles after ``bus_re``
                            and held until the next read
=============  =====  ====  ==================================================

Register copies
~~~~~~~~~~~~~~~

Every read-write register of the register file is also kept in the second
half of the beam table EBR, and host reads of those registers come from it.
Only the read-only registers are multiplexed in logic. A write that the
register refuses (a shadow write during a commit check, a network write while
the MAC is enabled) leaves the copy unchanged as well, so a read always
returns the value in use. The host read takes the EBR read port for one
cycle, and the commit checks repeat their read in the next cycle.

The register bus also reaches the MDIO master for the PHY (specified under
Ethernet), the lane checks of the two link groups (Link receiver) and the
flash update bridge below.

Flash update bridge
~~~~~~~~~~~~~~~~~~~

The bridge passes only read (``03h``), write enable (``06h``), status read
(``05h``), page program (``02h``) and sector erase (``D8h``) to the
configuration flash, and program and erase only with addresses inside the
primary image slot. Every other opcode, and every address in the golden image
or in the sectors that hold the boot pointers, is rejected and counted. After
an update, the slot is read back against a host-supplied CRC-32 before the
bridge reports success. A command that arrives while an erase, a program or
the read-back runs is rejected and counted, and the running operation is not
disturbed.
