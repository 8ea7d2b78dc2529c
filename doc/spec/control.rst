Register port
-------------

The host port is an SPI slave in mode 0 (clock idle low, data sampled on the
rising edge, most significant bit first). ``spi_sclk``, ``spi_cs_n`` and
``spi_mosi`` pass through three-flop synchronizers into ``dsp_clk`` and are
oversampled, so the SPI clock must not exceed 10 MHz. A transaction is 56
clocks with chip select low:

=========  ======  ============================================================
Bits       Count   Content
=========  ======  ============================================================
55         1       1 for a read, 0 for a write
54:40      15      word address
39:32      8       turnaround, ignored
31:0       32      write data from the host, or read data to the host
=========  ======  ============================================================

``spi_miso`` changes after the falling edge of ``spi_sclk`` and is driven
only while chip select is low. A write takes effect after the 56th rising
edge. A transaction cut short by chip select going high is discarded. The
register map is in the interface description.

The register bus also holds the MDIO master for the PHY and the flash update
bridge. The MDIO master and the flash bridge are not built yet and their pins
are held idle.

Flash update bridge
~~~~~~~~~~~~~~~~~~~

The bridge passes only read (``03h``), write enable (``06h``), status read
(``05h``), page program (``02h``) and sector erase (``D8h``) to the
configuration flash, and program and erase only with addresses inside the
primary image slot. Every other opcode, and every address in the golden image
or in the sectors that hold the boot pointers, is rejected and counted. After
an update, the slot is read back against a host-supplied CRC-32 before the
bridge reports success.
