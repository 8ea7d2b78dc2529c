Clocks and resets
-----------------

Clocks
~~~~~~

=================  ==========  ===============================================
Clock              Frequency   Source
=================  ==========  ===============================================
``link_a_clk``     122.88 MHz  link A forwarded clock through ECLKSYNCB and
                               CLKDIVF (edge clock 245.76 MHz)
``link_b_clk``     122.88 MHz  link B, same structure
``dsp_clk``        112.5 MHz   PLL 0 from the 25 MHz reference, VCO 675 MHz
``eth_tx_clk``     125 MHz     PLL 1, VCO 500 MHz, with a 90 degree copy for
                               ``rgmii_txc``
``eth_rx_clk``     125 MHz     PHY receive clock ``rgmii_rxc``
``sdram_clk``      100 MHz     PLL 1, with a phase-shifted copy forwarded to
                               the SDRAM
=================  ==========  ===============================================

PLL 0 uses ``CLKI_DIV = 2``, ``CLKFB_DIV = 9`` and ``CLKOP_DIV = 6``. PLL 1
uses ``CLKI_DIV = 1``, ``CLKFB_DIV = 5``, ``CLKOP_DIV = 4`` (125 MHz),
``CLKOS_DIV = 4`` with a quarter-period phase (TXC), and ``CLKOS2_DIV = 5``
(100 MHz). No single VCO between 400 and 800 MHz gives both 112.5 MHz and
125 MHz.

Resets
~~~~~~

Every domain has its own reset, asserted asynchronously and released
synchronously to its clock after two flops. The sources are the power-on
counter, the lock of the PLL that makes the clock, and a bit of the reset
control register. A host reset bit is a pulse of 16 ``dsp_clk`` cycles made
by logic outside every reset but the power-on one.

The ``dsp_clk`` and ``eth_tx_clk`` resets leave their synchronizer through
one more flop (``reset_tree``), which asserts with the source and releases a
cycle after the synchronizer, three cycles after the source is released.
That flop and the synchronizer of each link reset drive a primary clock
network through a DCCA, so every unit of a domain leaves reset in the same
cycle. The ``sdram_clk``, ``eth_rx_clk`` and control resets are carried in
general routing. The units still take the DSP and transmit resets as one
input each, in the branches below.

===============  =========  ====================================================
Domain           Branches   Units, one branch each
===============  =========  ====================================================
``dsp_clk``      20         each link group's DSP side (receiver FIFO read side,
                            supervisor and lane check), host port, register
                            file, occasion control, window rings, extraction,
                            bin store, stream summary, engine scheduler, each
                            of the four engines, search, report path, receive
                            counters, MDIO master, capture, flash bridge
``eth_tx_clk``   2          MAC transmit with RGMII transmit and the ARP reply
                            handshake, readout transmit of the capture path
link A, link B   1 each     the receiver, the front end and the link side of
                            the handshakes
===============  =========  ====================================================

nextpnr gives a net on a primary clock network no delay, so the release of
these four resets is not timed. ``make globals`` and ``make resets`` report
them on the routed design.

==============  ==============================================================
Domain reset    Effect on the other domains
==============  ==============================================================
link A or B     the group's FIFO write side stops, the DSP side marks the
                group's four streams invalid from the window in progress,
                and the start-up sequence and replay run when it is
                released. The other group and every other domain carry on.
``dsp_clk``     every occasion record, window, profile and the schedule are
                cleared, both link groups are restarted, the FIFO read sides
                are held, and the Ethernet and SDRAM sides see no new report,
                capture sample or command. Registers return to their reset
                values, so the host must write and commit again.
``eth_tx_clk``  the frame on the wire is cut short (the PHY sees a frame
                error), queued reports stay in the report FIFO and are sent
                after the release, and readout pauses.
``eth_rx_clk``  the frame in progress is dropped and not counted, and no ARP
                reply is requested. The counters and a pending reply stay.
``sdram_clk``   capture stops and the capture FIFOs are flushed, a readout in
                progress ends and is flagged as cut, datagrams already queued
                are sent, and the SDRAM is initialized again after the
                release.
==============  ==============================================================

No port accepts a transfer while the logic behind it is in reset. A FIFO
shows full on its write side while its read side is in reset and empty on its
read side while its write side is in reset. The SPI port ignores a
transaction that began while ``dsp_clk`` was in reset.

Every reset can assert between clock edges. A register that keeps its value
through a reset therefore never takes a strobe that changes when that reset
asserts, because routing delays would let some of its flops take the change
at an edge and others not. Such a strobe comes from flops that the reset
clears at an edge, or it is masked by a copy of the reset taken at an edge of
the register's clock. A transfer offered by those flops still completes at
the first edge of the reset.

Link clock loss and return
~~~~~~~~~~~~~~~~~~~~~~~~~~

A flop toggles on every link clock cycle. It is outside the link reset, so it
runs whenever the clock does. The DSP domain samples it through two flops and
declares the clock lost when it has not changed for 64 ``dsp_clk`` cycles,
except during the start-up sequence. A lost clock or a framing failure resets
the link domain. When the toggle runs again, a state machine on ``dsp_clk``
stops the edge clock with ECLKSYNCB, resets CLKDIVF, restarts the clock and
releases the link reset. The DSP domain then replays every link-domain setting
(lane delays from zero, the current beam's frequency advanced by its drift
over the elapsed time, and the drift) and waits for the acknowledgment.

The group's streams are valid again once the replay is acknowledged, framing
has relocked and ``SETTLE`` decimated samples have passed, and every window
that starts after that point is used. Framing relocks at a marker of the
group, and the window of that marker's millisecond is taken with a late arm
(Occasions, Windows). The group resynchronizes within
``RESYNC_LIMIT = 10 ms`` of the clock's return, with a target of 4 ms.

Clock crossings
~~~~~~~~~~~~~~~

======================  ======================  =============================  =============================
From                    To                      Data                           Method
======================  ======================  =============================  =============================
link A, link B          ``dsp_clk``             samples, marker                asynchronous FIFO, Gray pointers
``dsp_clk``             link A, link B          retune, lane delays, replay    request and acknowledge, data held
link A, link B          ``dsp_clk``             error counts, retune applied   request and acknowledge, data held
``dsp_clk``             link A, link B          lane check request             request and acknowledge, data held
link A, link B          ``dsp_clk``             lane check result              request and acknowledge, data held
link A, link B          ``dsp_clk``             clock-alive toggle, status     two-flop synchronizer, edge detect
``dsp_clk``             ``sdram_clk``           capture samples                asynchronous FIFO
``dsp_clk``             ``sdram_clk``           readout command                request and acknowledge
``dsp_clk``             ``sdram_clk``           freeze                         two-flop synchronizer
``sdram_clk``           ``eth_tx_clk``          readout data                   asynchronous FIFO
``sdram_clk``           ``dsp_clk``             readout done                   request and acknowledge
``dsp_clk``             ``eth_tx_clk``          reports                        asynchronous FIFO
``eth_tx_clk``          ``dsp_clk``             report frame count             Gray counter, two-flop synchronizers
``dsp_clk``             ``eth_tx_clk``,         addresses and ports            quasi-static, written while
                        ``eth_rx_clk``                                         the MAC is held idle
``eth_rx_clk``          ``eth_tx_clk``          ARP reply request              request and acknowledge
``eth_tx_clk``          ``eth_rx_clk``          ARP reply pending              two-flop synchronizer
``eth_rx_clk``          ``dsp_clk``             counters                       request and acknowledge
SPI pins                ``dsp_clk``             SCLK, CS, MOSI                 three-flop synchronizers
PHY pins                ``dsp_clk``             PHY interrupt, MDIO data       two-flop synchronizer
PLL lock                ``dsp_clk``             PLL lock status                two-flop synchronizer
SDRAM pins              ``sdram_clk``           SDRAM read data                timed interface
flash pins              ``dsp_clk``             flash data in                  timed interface
======================  ======================  =============================  =============================

Every crossing is bounded in the routed design by the delay from its launch
flop to its first capture flop. A Gray pointer crossing must arrive within one
period of the faster clock so that no two pointer bits change in one capture
window.
