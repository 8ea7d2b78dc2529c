Verification
============

The top-level testbench drives the real top level, ``prach_top``, at its pins
and checks every report datagram against the bit-exact model. Link stimulus
and expected reports both come from the model package, so the testbench holds
no reference values of its own. The vendor primitives are simulated with the
behavioural models in ``sim/primitives``.

Testbench
---------

The bench is built with Verilator 5 (``--binary --timing``), so that the
asynchronous clocks and the lane timing are plain SystemVerilog delays. A
Python driver writes the stimulus and a command script for each case, runs
the simulation and compares what was seen on the pins with the model.

==============================  ==============================================
File                            Content
==============================  ==============================================
``tests/top/tb_top.sv``         clocks, pins, design instance and the command
                                interpreter
``tests/top/link_source.sv``    lane-level source of one link group
``tests/top/spi_host.sv``       register port host
``tests/model_rgmii/``          RGMII receiver, decodes frames on both edges
                                of ``rgmii_txc``
``tests/top/probes.sv``         transform counter bound to every
                                ``fft_r22sdf``
``tests/top/harness.py``        stimulus, command script, expected reports and
                                comparison
``tests/top/test_top.py``       pytest driver
``tests/cases/top/*.json``      case descriptions
``tests/top/stub/``             stand-in top level for the bench itself
``tests/top/x_check/``          four-state run in Icarus Verilog
``tests/top/coverage.py``       line coverage of ``rtl/``
``tests/models/``               SDRAM, RGMII transmitter of the PHY, MDIO PHY
                                and SPI flash models on the board pins
==============================  ==============================================

Board models
~~~~~~~~~~~~

The SDRAM model checks every command against the timing of the assumed part
and returns unknown data for a word never written. The bench delays the
SDRAM lines as the board does (``sdram_ck`` 3.25 ns, the other outputs and
the design's data drive 3.52 ns, read data 1.45 ns), because the capture
registers need the round trip (implementation document, SDRAM). The RGMII
source sends frames from a byte list with the clock centred in the data, as
a PHY in RGMII-ID mode does, and can corrupt the check sequence, insert
``RX_ER``, shorten a frame or lengthen it. Its data are valid for 2 ns on
either side of each edge and the input registers have no window in this
bench, so receive timing is checked only by the timed unit bench
``tests/unit/test_rgmii_rx.py`` (implementation document, RGMII receive
timing). The MDIO PHY model answers clause
22 frames for one address and checks the ``mdc`` rate and the setup and hold
of ``mdio``. Registers 13 and 14 work as ``REGCR`` and ``ADDAR`` of a
DP83867-class part, with all four address and data functions, and reach an
extended register file that a PHY reset clears. Bit 2 of register 1 shows a
link that is always up. The reset values are a pattern (``0x1000 + 0x0101
r``, and ``{d, a}`` for device ``d`` and extended address ``a``) rather than
the part's own, so a missing write is seen. The model does not emulate
autonegotiation, the RGMII modes that the registers select, or the PHY's
reset timing. The flash model executes every opcode as the part would and
records each command it receives. At the end of every case the error counts
of the SDRAM, MDIO and flash models must be zero, and the flash record must
hold exactly the commands the bridge accepted.

Clocks and links
~~~~~~~~~~~~~~~~

``ref_clk`` runs at 25 MHz and ``rgmii_rxc`` at 125 MHz. Each link source
has its own forwarded clock of 245.76 MHz with a frequency offset in ppm, and
link B can swing between two offsets that change at every marker. Group B
starts at a set skew after group A, which places its markers that far behind
A's, or ahead of them when the skew is negative. In a case with idle links
neither source starts, so no link clock runs at all.

A link source reads one line of the generator's link file per sample period
(frame word, then data lanes 0 to 7) and shifts each word out most
significant bit first, one bit per clock edge. The data changes a quarter
clock period before each edge, so every edge is centred in its bit. Edge
times are computed from the start time and the period, not accumulated, so a
long run does not drift. Each file begins with 3,072 sample periods of
``16'hFF00`` frames and zero data (100 us), which covers the power-on reset
and the receiver lock before the first marker.

================  ============================================================
Fault             Behaviour at the pins
================  ============================================================
clock stop        clock and lanes hold their level, samples keep being consumed
                  in real time, so the markers stay on the millisecond grid
clock return      transmission resumes with the sample that is due
dropout           a stop and return 500 ns apart
two-bit slip      the last bit is held for two more bit periods before a
                  chosen sample, which moves every later word boundary
flipped word      one frame word is sent with a chosen bit inverted
================  ============================================================

Register port and Ethernet
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPI host runs mode 0 at 10 MHz with 56-bit frames, samples ``spi_miso``
on the rising edge and keeps chip select high for at least 200 ns between
frames (50 ns in a reset sweep). A write can be held before its 56th rising
edge until the next frame starts on ``rgmii_tx_ctl``, so that a reset lands
inside a report frame.

The RGMII receiver counts setup and hold times under 1 ns as timing errors
and writes every frame with its status. The driver then checks the Ethernet,
IPv4 and UDP headers of each good frame (addresses and ports as programmed,
identification zero, DF, TTL 64, UDP checksum zero, source port equal to the
destination port) and decodes the report and readout payloads with the
host module (``prach_host.datagrams``, ``doc/host.rst``). Any frame with a
bad status, any frame that is not a report and any timing error fails the
case, except for the frames that a case cuts on purpose.

The register writes, commits, readout requests and the start-up sequence of
every case are made by the host module's calls through a transport that
writes them into the command script, so each case exercises the module's
encoding. ``make host-test`` tests the module alone (``tests/host``): its
register map against the tables of the interface document, its report
decoder against the model's encoder, its identity decoding against the
stamp of ``flow/identity.py``, the start-up sequence on a simulated register
file with a planted fault for each step, the refusal of beams that fail the
host's rule, and the alias rule of ``prach_host.alias`` against the profiles
and candidates of the bit-exact model on generated preambles
(``tests/host/test_alias.py``).

Command script
~~~~~~~~~~~~~~

The sequencer in ``tb_top.sv`` runs one command per line and writes an event
log with the time of every marker, register access, frame end and transform.

=====================================  =======================================
Command                                Action
=====================================  =======================================
``config G FILE PPM SWING``            link file and frequency offset (milli-
                                       ppm)
``start G PS``                         start time of link A
``start_after G J SKEW LEAD PPM``      start link B so that its first marker
                                       comes ``SKEW`` ps after marker ``J`` of
                                       link A
``at_marker G J PS``                   wait for marker ``J`` of a link plus a
                                       delay
``write``, ``read``, ``expect``,       register accesses, ``expect`` logs a
``poll``                               mismatch and ``poll`` a time-out
``capture_ms``                         read ``OCCASION_MS`` 300 us after a
                                       link A marker and keep it as the base
``capture_step NS``                    read ``OCCASION_MS`` until it steps,
                                       for at most ``NS``, and keep the new
                                       value as the base (idle links)
``at_ms K PS``                         wait until ``K`` ms plus a delay after
                                       the step that ``capture_step`` saw
``write_ms ADDR K``                    write base plus ``K``
``stop``, ``resume``, ``dropout``      link clock faults
``flip``, ``slip``                     frame word faults, armed for a sample
``write_on_frame ADDR DATA PS``        a write whose last edge falls ``PS``
                                       into the next frame
``reset_sweep D ADDR DATA ...``        trials of a ``RESET`` pulse to domain
                                       ``D``, each followed by a write started
                                       a swept time after it and read back
``pattern G ON WORD``                  link ``G`` sends ``WORD`` on its data
                                       lanes from the next sample while
                                       ``ON`` is 1 and keeps the frame lane
``mark``, ``end``                      a label in the log, end of the run
=====================================  =======================================

Expected reports
~~~~~~~~~~~~~~~~

The link streams are made with ``prach.generator`` (noise at the reference
level, preambles, Doppler and drift) and written with its link vector writer.
After the run the driver rebuilds the occasion list from the log and computes
each report with ``prach.frontend.frontend_fixed`` and
``prach.detector.run_occasion``.

* The base read by ``capture_ms`` gives the ``occasion_ms`` value of link A's
  first marker. Group B's number is that of the link A marker nearest to its
  own, as the specification gives it. At a skew of exactly 0.5 ms both
  pairings are tried and the better one is kept for the whole run.
* With idle links the base is the value of ``OCCASION_MS`` after a step,
  which ``capture_step`` places halfway between the register reads on
  either side of it (within 3 us). Millisecond ``k`` then starts ``k`` ms
  after that step, since the free-running count steps every 112,500
  ``dsp_clk`` cycles. Every window is invalid and every occasion is closed,
  so its report must carry the ``no data`` flag, and its latency is taken
  from the start of the second millisecond after its last one.
* A record is filled when the group that runs ahead reaches the millisecond
  before the occasion. Occasions under a commit are those whose fill comes
  after the commit has finished and before the next accepted commit, and
  their numbers count from the schedule start. A commit that lands within
  30 us of a fill is treated as a fault in the case description.
* An accepted commit must name its first occasion and that occasion's beam in
  ``COMMIT_STATUS``. A rejected one must give the expected check, occasion and
  beam. A check between two consecutive occasions (order, spacing) is taken
  to fail at the later one.
* A group fault (clock stop, dropout, slip, link reset) lasts until the poll
  of ``STATUS`` sees the group valid again. Windows that overlap the fault are
  invalid, and every window that starts after the return must be used,
  including one in the millisecond of the marker at which the group locks
  again. Windows within 20 us of either edge may go either way. Each
  uncertain stretch turns valid at most once, and every such choice is
  computed.
* A ``dsp_clk`` reset ends an epoch. Reports of occasions that were still
  open at the reset are optional, and the set-up that follows starts a new
  epoch with a new base.

A report must arrive when its deadline (2 ms after the later group's last
window end) falls inside the run, and every report that arrives must match.
The latency is taken from the later group's last window end at the pins to
the end of the frame at the receiver.

Every field is compared exactly, with one exception. After a clock loss or a
link reset in the middle of an occasion, the later windows of that occasion
are derotated by the replayed oscillator words. The specification gives the
replayed frequency but not the phase, nor the sample at which the words take
effect, so those reports are compared with a tolerance of 2% on the noise sums
and the peaks. Index, root slot, offset, residual, timing and delay index
stay exact, and a missing drift advance moves the peaks by much more. A beam
with zero frequency and drift is replayed exactly, so its reports are
compared exactly.

Cases
-----

Each case is a JSON file in ``tests/cases/top/`` and one pytest test. Times
are in link A milliseconds from its first marker.

===========================  =========================================================
Case                         Stimulus and checks
===========================  =========================================================
``a_preambles``              three preambles at different indices, timings and
                             offsets over two repetitions, link clocks at +35 and
                             -42 ppm, group B 0.25 ms behind
``b_back_to_back``           back-to-back occasions at ``WINDOW_SPACING_MIN``, taken
                             from the specification, with both groups closing
                             together. One sample less is rejected first (spacing,
                             occasion 1, beam 1)
``c_alternating``            two beams every millisecond with different roots, steps
                             and thresholds. Beam 0 is written while in use, which
                             changes nothing until the commit, and later occasions
                             use the new values
``d_rejected``               an order violation and a beam with step 9 are rejected
                             and leave the running schedule alone, then a delay drop
                             from 2,000 to 100 samples with an idle millisecond is
                             accepted and runs
``e_full_load``              23 offsets, an occasion every millisecond on all
                             streams, link B swinging by 50 ppm each millisecond
                             around a 25 ns skew, so the group closes swap order. The
                             busiest engine must reach 96 transforms per millisecond
``f_clock_loss``             link A stopped for 0.5 ms in a seven-repetition occasion
                             with 35 kHz Doppler, 100 kHz/s drift and lane delays.
                             Group A must be valid within 10 ms and its later windows
                             used
``g_flip``                   one flipped frame bit in a link A window, group skew
                             0.5 ms. ``LINK_A_ERRORS`` rises by one, no resync, no
                             window lost
``h_resets_link``            a link A reset and three link B resets in mid-traffic,
                             each with a register write right after the reset write
``h_resets_other``           an ``eth_tx_clk`` reset inside a report frame (one frame
                             cut, its report lost), ``eth_rx_clk`` and ``sdram_clk``
                             resets, then 24 ``dsp_clk`` resets with a write swept
                             across the release in 9 ns steps, and a new set-up
``j_link_faults``            a 500 ns dropout on link B and a two-bit slip on link A,
                             each group invalid and valid again within 10 ms
``k_links_restart``          both clocks lost before the last of three repetitions
                             and back about 1 ms later. The occasion reports on the
                             first two and frees its record, and the next occasion
                             runs on all streams
``l_period_20``              a 20 ms period, link A returning 1 ms after the first
                             window of a four-repetition occasion. Group A is valid
                             again without waiting for the next occasion
``m_readout_live``           readout during capture on Doppler-shifted streams, a
                             refused request during it, requests with no blocks and
                             with an empty mask, and a block still being written
``n_readout_freeze``         readout with capture frozen, halves written at and
                             during the freeze flagged, and the freeze released
                             during the readout
``o_readout_reports``        a report every millisecond with readout back to back
                             at its cap. SDRAM reads of readout at most 50 MB/s over
                             any window of four datagrams or more, at least 45 MB/s
                             over the run, and every report within 2 ms
``p_arp_receive``            ARP requests answered byte for byte, frames for other
                             addresses and protocols dropped, bad check sequence,
                             ``RX_ER`` and short frames counted as errors, and a
                             request while a reply is pending dropped
``q_mdio``                   MDIO reads and writes, an absent PHY, a refused command,
                             a PHY reset through ``PHY_CTRL`` and the PHY interrupt
``r_flash``                  page programs, a read, an erase and CRC checks of the
                             slot, then every command the bridge must refuse
``s_resets_eth_rx``          ``eth_rx_clk`` resets in the last bytes of a frame, with
                             an ARP request starting during the pulse or 0 to 6
                             cycles after it
``t_resets_sdram``           an ``sdram_clk`` reset in the middle of an eight-stream
                             readout with capture running, the readout cut, and the
                             next request served after the SDRAM is initialized
``u_bringup``                the start-up sequence of the interface document from
                             reset to the first two reports, in place of the usual
                             set-up. The lane check runs on the training pattern of
                             both link sources, and the MAC is enabled after the
                             commit
``v_identity``               ``VERSION``, ``SOURCE`` and ``IMAGE`` read back the words
                             the bench builds into the identity ROM, before and after
                             the schedule starts and after a write to ``IMAGE``, and
                             0x000A, 0x0017 and 0x0107 read their own values
``v_uneven_queues``          23 offsets, ``Ncs`` 3, step 8 and all 64 preambles
                             enabled on root 280 (inverse 3), whose residual phases
                             lie three apart, so the candidate queues fill unevenly
                             and the search stalls. Preambles at hypotheses +11 and
                             -11 (110 kHz either side)
``w_relock_ahead``           link B stopped 300 us after its marker two milliseconds
                             before the first occasion and back 250 us later, its
                             markers 9 ns ahead of A's, the commit 30 us after a
                             link A marker. The first occasion's report must have
                             streams ``0xFF``, bit 1 of its flags clear, and equal
                             the model with all eight windows
``w_relock_behind``          the same with B's markers 0.2 ms behind A's, so that B
                             relocks after A's marker has stepped ``occasion_ms``
``w_relock_marker_ahead``    as ``w_relock_ahead``, but B stops in the millisecond
                             before the first occasion and relocks at its marker of
                             the occasion's millisecond, whose window (delay 1,200)
                             it must take late with all four streams valid
``w_relock_marker_behind``   the same with B's markers 0.2 ms behind A's
``x_no_link``                no link clock, and a schedule committed two
                             milliseconds ahead of ``OCCASION_MS``. Every occasion is
                             closed, and the first report must have streams
                             ``0x00``, flags ``0x03``, no entries and noise sums 0
===========================  =========================================================

A case with ``bringup`` set follows the start-up sequence step by step
instead of the usual set-up. Its MDIO writes are read from the table of the
specification (Ethernet, Receive), and the read-back must show the bits given
in the interface document as well as the value the PHY model holds. The
driver also checks that ``LINK_A_ERRORS`` and ``LINK_B_ERRORS`` bits 15:0 did
not move during the lane check, that each link sent exactly one stretch of
training pattern, that ``SCHED_START`` is at least 4 ms ahead of the
``OCCASION_MS`` read and that the commit ended within 1 ms of that read. The
model does not see the training pattern, so a window or a readout block
within 20 us of it makes the case fail as ambiguous. ``u_bringup`` does not
run the first-bring-up tap sweep, readout or a flash update, which other
cases cover, and it reads the PHY's link bit once instead of waiting for
autonegotiation.

Every readout datagram is checked for its header, its size, its order and
the last flag, and each datagram that is not flagged is compared sample by
sample with the decimated samples of the bit-exact model (``frontend_fixed``)
for its block and streams. A readout request cannot follow an ``sdram_clk``
reset within one cycle over the register port, because the reset pulse is 16
``dsp_clk`` cycles and an SPI transaction 5.6 us, so ``t_resets_sdram`` keeps
capture traffic running across the release and writes the next request
right after it.

The run times below are wall-clock seconds for the simulation alone and for
the whole case with the model, with ten cases side by side on 15 cores that
were shared with other runs (commit ``0f7420e`` with the bench of this
revision). The whole of ``make top`` took 14 minutes.

===================  =========  ================
Case                 Simulated  Sim / all
===================  =========  ================
a_preambles          9.1 ms     268 / 289
b_back_to_back       8.1 ms     197 / 218
c_alternating        10.1 ms    298 / 320
d_rejected           12.1 ms    352 / 373
e_full_load          8.1 ms     248 / 269
f_clock_loss         11.1 ms    403 / 426
g_flip               8.1 ms     238 / 260
h_resets_link        9.1 ms     276 / 298
h_resets_other       14.1 ms    413 / 437
j_link_faults        9.1 ms     272 / 294
k_links_restart      14.1 ms    323 / 334
l_period_20          10.1 ms    247 / 254
m_readout_live       6.1 ms     166 / 169
n_readout_freeze     8.1 ms     215 / 219
o_readout_reports    8.1 ms     212 / 217
p_arp_receive        5.2 ms     146 / 149
q_mdio               5.1 ms     134 / 137
r_flash              5.2 ms     127 / 129
s_resets_eth_rx      5.2 ms     103 / 105
t_resets_sdram       8.1 ms     135 / 138
===================  =========  ================

A case description has the fields below. Milliseconds are counted from
link A's first marker, and beams are given with the fields of the beam table.

==========================  ==================================================
Field                       Content
==========================  ==================================================
``offsets``                 build parameter, 21 or 23
``ms``                      length of the stimulus and of the run
``links``                   ``a_ppm``, ``b_ppm``, ``b_swing_ppm``,
                            ``skew_ms`` (negative for group B ahead), and
                            ``idle`` for a run in which no link starts
``doppler``                 frequency and drift applied to every stream
``lane_delays``             taps written for each group
``beams``                   beam fields, with ``doppler_hz`` and
                            ``drift_hz_s`` turned into the oscillator words,
                            and ``delay_after`` to place a beam at
                            ``WINDOW_SPACING_MIN`` after another
``schedule``                period, start and sequence of the first commit,
                            and ``commit_at``, a point (link, marker,
                            microseconds) at which that commit is written
``preambles``               beam, preamble index, timing, frequency offset,
                            SNR and milliseconds of each preamble
``events``                  timed host writes, commits, faults and resets
``checks``                  counter changes, engine load, frames cut on
                            purpose and ``reports`` (fields of named reports)
``bringup``                 set-up by the start-up sequence of the interface
                            document
``allow_ambiguous_timing``  beams that fail the unique-timing or apart point
                            of the host's rule are written (false by default)
==========================  ==================================================

The host module refuses a beam that fails point 2 or 3 of the rule for
roots, cyclic shift and grid in the interface document, unless the call
allows ambiguous timing (``doc/host.rst``). No beam of the cases meets the
rule at its grid, so every case in ``tests/cases/top`` and
``tests/cases/long`` sets ``allow_ambiguous_timing``.

======  ==========================================  ==========================
Failed  Beams                                       Cases
======  ==========================================  ==========================
timing  roots 129 and 700, ``Ncs`` 26, step 8       ``e_full_load``,
                                                    ``z_full_load_readout``
                                                    (long)
apart   root 280, ``Ncs`` 3, step 8, all 64         ``v_uneven_queues``
        preambles
both    roots 129 and 700 (or 401), ``Ncs`` 26,     ``a_preambles``,
        step 2 or 3, three or four preambles        ``c_alternating``,
                                                    ``u_bringup``
both    roots 25 and 139, ``Ncs`` 26, step 1        ``b_back_to_back``
both    roots 17 and 559, ``Ncs`` 38, step 1, all   ``w_relock_ahead``,
        44 preambles                                ``w_relock_behind``,
                                                    ``w_relock_marker_ahead``,
                                                    ``w_relock_marker_behind``
timing  roots 129 and 700, ``Ncs`` 26, step 2, two  the other 18 cases
        preambles
======  ==========================================  ==========================

The full-load cases and ``v_uneven_queues`` test engine load and the search
queues, not the uniqueness of timing. At step 8 ``R(u)`` is at most 4, so a
unique timing would need ``Ncs`` of 4 or less. In ``v_uneven_queues`` the
reading ``d = 1`` moves a preamble of root 280 (``v`` = 3) by exactly one
zone, so neighbouring enabled zones are not apart. The other cases test
links, resets, readout, the MAC, the flash bridge and the set-up. Their
reports are compared with the bit-exact model, which resolves ridge readings
and alias families as the image does, so an ambiguous timing is checked as
exactly as a unique one. ``d_rejected`` also holds roots 300 and 301 at
``Ncs`` 52 and step 4, and its step-9 beam is out of range, so the rule is
not computed for that beam. The test
``test_ambiguous_timing_asked_where_the_rule_fails`` builds the command
script of every case without the field and checks that exactly the cases
that set it are refused.

Besides the reports, the cases check the following.

=======================  =====================================================
Check                    Rule
=======================  =====================================================
resynchronization        ``STATUS`` shows the group valid within 10 ms of the
                         clock's return or the fault
reset sweep              for ``dsp_clk``, accesses that began in the reset are
                         ignored and every later one is served, with no
                         partial write. For every other domain every access
                         is served
counters                 changes of the link error, resync and ``DROPPED``
                         counters between the first commit and the end
engine load              the busiest correlation engine's transforms in one
                         link A millisecond, counted at ``out_last`` of every
                         inverse ``fft_r22sdf``
report fields            each report named in ``reports`` arrives, and its
                         streams, flags (in the bits of ``flags_mask``),
                         number of entries and noise sums are as given
run                      the command script reaches its end, no poll times
                         out and no ``expect`` fails
=======================  =====================================================

Running
-------

``make top`` runs ``pytest tests/top``. The cases run side by side,
``TOP_TB_JOBS`` of them at a time (8 by default). ``TOP_TB_STUB=1`` runs the
cases and the four-state check against the stand-in top. The build and the
files of each case are in ``build/top-tb/``, and each case leaves a summary in
``build/top-tb/summary-CASE.txt``.

``python3 tests/top/coverage.py [CASES]`` builds the bench with
``--coverage-line``, runs the cases (all by default), merges the data and
prints the line coverage of every file in ``rtl/``. It exits with an error
below the target of 90%, and also when a case leaves no coverage data.

Stand-in top
~~~~~~~~~~~~

``tests/top/stub/prach_top.v`` has the ports of the real top. It decodes the
lanes on both clock edges with its own aligner, counts setup and hold times
under 0.9 ns around the link clock edges, logs every word it receives, serves
the register port with an MDIO master, a lane check and the report-sent
interrupt bit, and sends report frames from a list. A case run against it
takes two simulations. The first gives the log from which the expected
reports and commit results are computed, and the second replays them at
0.4 ms after each window end and is checked like the real design. The words
that the stand-in received must match the stimulus in every locked stretch,
apart from the flipped frame words and the misaligned words before a lost
lock. This checks the link source, the SPI host, the frame decoding, the
millisecond mapping and the comparison.

The bench checks must each be seen to fail once. The tests below alter the
recorded pin activity of a good run and expect the driver to fail it.

==========================================  ==================================
Test                                        Altered input
==========================================  ==================================
``test_checker_catches_wrong_field``        one bit of a timing field in a
                                            report frame
``test_checker_catches_missing_report``     a report frame removed
``test_checker_catches_late_report``        every frame end 2 ms later
``test_checker_catches_unparsed_log``       an unparsed line in the event log
``test_link_check_catches_wrong_word``      one data word of the stimulus
``test_x_check_catches_planted_unknown``    an LED output driven unknown
``test_coverage_script_rejects_bad_data``   a coverage file that is not one
==========================================  ==================================

The report field check is given reports made with the model's encoder
instead, and must fail a no-data report with streams ``0xFF`` and flags
``0x01`` (``test_report_field_check_catches_claimed_streams``).

Four-state run
~~~~~~~~~~~~~~

``tests/top/x_check/tb_x.v`` runs the top in Icarus Verilog with the links
idle. It reads ``ID`` until the register port answers, which shows that the
``dsp_clk`` reset has ended, and from then on checks every control output for
an unknown value at each change for 60 us (all outputs but ``sdram_dq``, with
``mdio`` and ``host_irq_n`` pulled up as on the board). One more read of
``ID`` checks ``spi_miso`` at every sampling edge and the value read. The run
takes about 75 s.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``make smoke`` synthesizes both grids (``build/synth-21`` and
``build/synth-23``) and runs ``tests/smoke``. ``flow/netlist.tcl`` writes each
netlist as Verilog, and ``scripts/smoke_netlist.py`` builds the top-level
bench around it with the yosys cell models of the installation, the project's
primitive models, and ``tests/smoke/DP16KD.v`` for the block RAMs, which yosys
models only as an empty declaration. A netlist that is missing or older than
its sources is synthesized again by ``make smoke`` and refused by the runs
themselves. Under the define ``NETLIST_SMOKE`` the bench probes the SDRAM
data pad by its netlist name and leaves out the probes of design internals
that synthesis flattens. ``tests/smoke/DP16KD.v`` holds each port's word in
an output register when ``REGMODE`` is ``OUTREG``, as the profile memories
use it, and ``tests/smoke/tb_memory_shapes.sv`` checks that shape and fails
on a model without the register.

A case on the netlist passes the checks of ``make top`` and is also compared
with the RTL run of the same case in the same session. Every frame on the
RGMII pins must end at the same time and carry the same bytes, because the
netlist must follow the RTL cycle for cycle. This catches a fault that
changes only when a report leaves, which the model comparison and the 2 ms
limit do not see.

=====================  ========  ==========================================
Run                    Netlist   Expected outcome
=====================  ========  ==========================================
``a_preambles``        21        pass, frames as on the RTL
``v_uneven_queues``    23        pass, frames as on the RTL
drain fault            23        ``v_uneven_queues`` fails
extraction fault       21        ``a_preambles`` fails
=====================  ========  ==========================================

A planted fault inverts one LUT4 of the netlist. The extraction fault is the
first LUT4 by name under ``extract.transform``. The drain fault inverts the
clock enable of ``above``, the round-robin pointer of the candidate drain in
``search.search``. The enable is the flop ``above_load``, and the LUT4
inverted is the one that loads it. It is found from the flops of the
pointer, and the run fails unless they share one enable held in one flop,
loaded by one LUT4 that drives nothing else, so the choice follows the drain
through other changes to the netlist. An enable made by a LUT4 is refused,
because the look-ahead pick reads the enable too and synthesis can rebuild a
LUT's function from its inputs there, which leaves the inverted LUT without
effect on the pick. Inverted, the enable loads the pointer only while no
queue is picked, when its next value is zero, so the drain always serves
the lowest eligible residual first. The same entries reach the candidate
table, which does not depend on the drain order, so the reports keep their
contents. The later residuals' queues fill instead, the reads of a round
stall longer and each report of ``v_uneven_queues`` leaves later. With
``above_load`` loaded inverted in a copy of ``rtl/zone_search.v``, both
reports of ``v_uneven_queues`` matched the model in RTL simulation and left
12.904 and 12.912 us later (latency 1.110 ms instead of 1.097 ms). The
search bench of ``tests/unit/search_dev/pace.py``, run at 21 offsets on a
copy whose pick took the lowest eligible queue alone, gave these longest
back passes over its clustered roots.

=====  ================  ================
Ncs    Round-robin       Fixed priority
=====  ================  ================
1      12,653 cycles     12,901 cycles
3      11,777 cycles     12,365 cycles
6      10,642 cycles     11,236 cycles
=====  ================  ================

The runs go side by side in one pytest session, each netlist bench built
while the RTL reference of its case runs, and at most four simulations at
once (``SMOKE_PARALLEL``). The checks of the comparison and of the fault's
choice are tested on made-up input. A frame shifted by 8 ns, changed in one
byte or in its status, or missing is reported. A pointer with two enables,
an enable made by a LUT4, an enable flop loaded by a carry cell or by a LUT4
with other loads, and a netlist without the pointer are refused.

On commit ``dc8cca5``, ``make smoke`` with ``SMOKE_PARALLEL=2`` gave 25
passed in 106 minutes on 15 cores shared with other runs (load average 30
to 70), the four netlist benches built within the session. Synthesis of
both grids took 16 minutes side by side.

======================================  ======  =======  ==========  =========
Run                                     Result  Build    Simulation  Latency
======================================  ======  =======  ==========  =========
``a_preambles``, 21-offset netlist      pass    2,078 s  2,050 s     0.810 ms
``v_uneven_queues``, 23-offset netlist  pass    2,030 s  1,859 s     1.097 ms
drain fault, ``v_uneven_queues``        caught  956 s    1,124 s     1.110 ms
extraction fault, ``a_preambles``       caught  902 s    1,230 s     no report
======================================  ======  =======  ==========  =========

Both cases gave every report equal to the model and every frame at the
RTL's time with its bytes. Under the drain fault both reports still equalled
the model, and the two frames ended 12.904 us and 12.912 us after the RTL's,
exactly as in the RTL run with ``above_load`` loaded inverted. Under the
extraction fault no report was sent. The RTL runs of the two cases took 337
and 252 s.


The table gives the results of ``make top`` in the release run of commit
``b7d0bc2`` (``runs/2026-12-22-release``), 42 tests in 35 minutes beside the
other release runs. Every case passes, every report equals the model and
every readout datagram that is not flagged equals the model's decimated
samples.

===================  ======  =================================================
Case                 Result  Finding
===================  ======  =================================================
a_preambles          pass    latency 0.81 ms, 88 transforms per millisecond
b_back_to_back       pass    latency 1.07 ms, spacing rejection as expected
c_alternating        pass    latency 0.81 ms
d_rejected           pass    both rejections as expected
e_full_load          pass    latency 1.15 ms, 96 transforms per millisecond
f_clock_loss         pass    latency 0.81 ms
g_flip               pass    one bad frame word counted, no resync
h_resets_link        pass    windows between the resets retired as invalid
h_resets_other       pass    one report cut, ``dsp_clk`` sweep as expected
j_link_faults        pass    both groups valid again within 10 ms
k_links_restart      pass    occasion with no valid last repetition reported
                             with streams 00, the next one with ff
l_period_20          pass    group A valid 0.92 ms after its return
m_readout_live       pass    62 datagrams, 53 equal to the model, 9 flagged
n_readout_freeze     pass    50 datagrams, 30 equal to the model, 20 flagged
o_readout_reports    pass    160 datagrams equal to the model, reports within
                             0.82 ms
p_arp_receive        pass    replies byte for byte, counters as expected
q_mdio               pass    PHY register reads and writes as expected
r_flash              pass    refused commands never on the pins
s_resets_eth_rx      pass    requests during the pulse not seen
t_resets_sdram       pass    readout cut, next request served
u_bringup            pass    start-up sequence as written, lane checks valid
                             with zero counts, latency 0.71 ms
===================  ======  =================================================

``v_identity`` was added after that run. On ``c5187d7``, which holds the
identity ROM, ``make top`` gave 43 passed in 39 minutes on a shared machine,
``v_identity`` among them (5.1 ms simulated, 149 s of simulation).
Coverage was not measured again.

The line coverage of ``rtl/`` over the 21 cases, measured with
``make coverage`` in the release run of commit ``b7d0bc2``, is 97.4% of
5,936 instrumented lines. The lowest files are ``prach_top.v`` (85.7%),
``lane_check.v`` (89.1%, the reset and lock-loss paths that only its unit
bench reaches), ``fft_twiddle.v`` (89.9%) and ``eth_tx.v`` (91.8%, padding
and cut-frame paths). The unit benches are not merged into this figure.

Unit testbenches
----------------

Resets between clock edges
~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmit bench (``tests/unit/mac_dev``) asserts the ``eth_tx_clk`` reset
1.3 ns after an edge of a cycle that takes a report word, and the capture
bench (``tests/unit/capture``) asserts the ``sdram_clk`` reset 1 ns after an
edge of a cycle that writes the readout FIFO and the ``eth_tx_clk`` reset
inside a datagram. Simulation has no routing skew, so both benches check the
rule of the specification (Clocks and resets) itself: the accepts of
``eth_tx``, the readout FIFO writes and the pops of the readout output stages
change only at a rising edge of their clock. A transfer at the first edge of
a reset is allowed, and none after it.

Lane check
~~~~~~~~~~

``tests/unit/test_lane_check.py`` runs ``lane_check`` alone in Icarus Verilog
(``tests/unit/lanes/tb_lane_check.sv``) at 112.5 and 122.88 MHz. The
testbench drives the register-side ports and the link sample bus directly and
puts random words on the bus between valid cycles. The supervisor's
``link_reset`` level reaches the link side through two flops, as in the
receiver. ``locked`` falls with the link reset and returns 40 link cycles
after its release, unless a case holds it. A check that ends at once must end
within 64 ``dsp_clk`` cycles of its cause, and a full check within 10 sample
periods after its length.

=========================  ===================================================
Case                       Stimulus and expected outcome
=========================  ===================================================
``all_match``              1,000 periods of the pattern, valid with zero counts
``counts``                 pattern ``16'hC3A5``, bad words per lane 1, 0, 2, 5,
                           14, 15, 16 and 1,300 (bit flips, a rotation, the
                           complement), counts 1, 0, 2, 5, 14, 15, 15, 15
``short``                  lengths 1, 5 and 14 with lanes 0 and 5 always
                           wrong, both counts equal to the length
``lengths``                lengths 100, 65,535 and 0, see below
``not_locked``             a request of 65,536 periods while unlocked ends at
                           once, not valid, and a check after lock is valid
``lock_lost``              ``locked`` falls 1,000 periods into a check with
                           three bad words, which ends at once, not valid,
                           with zero counts
``link_reset``             a 64-cycle link reset 1,000 periods into a check,
                           with ``locked`` held high so that only the reset
                           can end it. Not valid, zero counts, not running
``link_reset_start``       a request in the first cycle after a link reset
                           ends at once, not valid, and the next one after
                           lock is valid
``dsp_reset``              a 16-cycle ``dsp_clk`` reset mid-check clears the
                           running flag, the valid flag and the counts, and
                           no late result sets them
``dsp_reset_start``        a request in the first cycle after a ``dsp_clk``
                           reset alone, with the link locked, runs and is
                           valid
``start_while_running``    a second request 1,000 periods into a check of
                           3,000, with another pattern and length 10, is
                           ignored
=========================  ===================================================

The ``lengths`` case measures the number of samples taken exactly. Lane 1 is
wrong over the first eight periods after the request and lane 0 from six
periods before the expected end onwards. Each count depends on the sample at
which the check starts, but the two add up to 15 only when the check takes
exactly its length.

Lane tap procedure
~~~~~~~~~~~~~~~~~~

``model/tests/test_lane_taps.py`` tests ``prach.lane_taps``, the host's
choice of taps from the sweep records, on set records and on records computed
from the eye geometry. Where the specification leaves a choice open, the
model rounds a centre that falls between two taps towards tap 64, breaks a tie
between frame lane runs by width and then by the lower tap, and takes the eye
width for cut runs from every run of the group, the frame lane's sweep
included. A lane is reported when its widest run is under 24 taps, when it
has no open tap, or when its run is cut and no run of the group touches
neither end.

``tests/unit/test_lane_taps_bench.py`` runs the procedure on ``link_rx``
(``MS_SAMPLES`` 64, so that a marker comes every 2.1 us), the supervisor and
the lane check, built with Verilator (``tests/unit/lanes/tb_lane_taps.sv``).
The source sends the framing words on the frame lane and ``16'hA35C`` on the
data lanes, each lane with its own skew against the centre-aligned forwarded
clock and a uniform jitter of 100 ps peak to peak. The IDDRX2F model is built
with a window of 150 ps on each side of the edge (macros
``IDDRX2F_SETUP_PS`` and ``IDDRX2F_HOLD_PS``), and a change of D inside it
gives a random sample. The driver acts as the host at the module ports. It
runs the frame sweep and the data sweep with checks of 256 periods, chooses
the taps with ``prach.lane_taps`` between the two simulations, and then runs
a final check of 65,536 periods. The final check must end valid with zero
counts and no bad frame word, and the testbench's own monitor must see every
data word equal to the pattern. All taps at 0 must fail the final check, and
so must every data lane moved by one bit period (81 taps), or by half of one
where a whole one leaves the range.

Each frame sweep tap at which the lane changes more than 225 ps from the edge
must be open, and each tap with a change within 75 ps of it must be closed.
Every data lane must be set within two taps of the centre of its eye in the
frame lane's bit. The skews below are the data lanes' skews against the frame
lane.

========  =========  =====  ==============================================
Case      Frame      F      Data lanes: skew in ps, eye centre, tap chosen
========  =========  =====  ==============================================
centred   one eye    64     -1,400 120 120, +1,400 8 8, -1,000 104 104,
          32 to 96          +700 36 36, -350 78 78, +150 58 58, 0 64 64,
                            -600 88 88
partial   0 to 54,   99     +1,400 47 47, +1,100 59 59, +800 71 71, +500 83 83,
          71 to 127         +200 95 95, 0 103 103, -300 115 115,
                            -550 125 125
========  =========  =====  ==============================================

Every eye is 65 taps wide, so a lane whose run touches neither end has 32 taps
(800 ps) on each side of its tap. In the ``partial`` case the frame lane has
two partial eyes, and F = 99 lies four taps before the centre of its eye
(103), because the run's centre is taken. Its eye centre is far from tap 64,
so the data lanes in its bit fit the range only from about 0.55 ns earlier to
1.4 ns later than the frame lane. A lane 1.0 ns earlier would need tap 143 and
is reported (``test_early_lane_beyond_the_range_is_reported``). The skew
allowed by the specification holds in both directions only when the frame
eye's centre lies within about eight taps of tap 64.

Run results
~~~~~~~~~~~

On commit ``093f297``, which holds the lane check RTL of ``55e17b3``,
``make model-test`` gave 212 passed and ``make unit`` gave 376 passed and one
failure, in 20 minutes on a shared machine. The lane tap bench takes 51 s on
its own (build 6 s, each sweep 15 to 16 s, final check 14 s), and the lane
check bench 16 s.

``test_start_first_cycle_after_dsp_reset`` failed on ``093f297``. A request
in the first ``dsp_clk`` cycle after a reset of that domain alone ended at
once, not valid, although the receiver was locked, because the lane check's
link-down flag reset to one and followed the link a cycle late. Since
``c7b9439`` the lane check takes the link state of the current cycle at a
start, and the test passes.

Every check was seen to fail on copies with a planted fault, none of which
is part of ``make unit``. Thirteen faults were planted in ``lane_check.v``
(among them saturation removed, a length one too long, length 0 taken as 0,
lock loss ignored, counts kept on lock loss, the link reset ignored, running
kept through a ``dsp_clk`` reset, a start taken while running, invalid cycles
compared, and I and Q swapped) and thirteen in ``lane_taps.py``. Two of the
faults in ``lane_check.v`` behave like the design and were caught by no test.
A request taken while unlocked is aborted in the next cycle anyway, and the
``link_reset`` input only duplicates ``link_rst``, which ends the check
through ``link_reset_sync``. With the abort also removed, or with both
inputs ignored, the same tests fail. The lane tap bench failed with the
IDDRX2F window off, without the rule for cut runs, with lane 7 never compared
and with the counts stuck at zero.

Image identity and flash image
------------------------------

The bench builds the identity ROM with release 1.2, commit ``a5c35a3c``, the
golden kind, the dirty flag and the grid of the case, through the parameters
``IDENTITY_VERSION``, ``IDENTITY_COMMIT`` and ``IDENTITY_IMAGE`` of
``prach_top``, which feed the ROM's rows in simulation only. The words are
set once in ``tests/top/harness.py``. ``tests/test_identity.py`` shows that
the stamp of ``flow/identity.py`` writes the same ``INITVAL`` rows as those
parameters give in synthesis, so the simulated and the stamped ROM hold the
same words. ``make flow-test`` runs it with ``tests/test_flash_image.py``.

Each of these checks was seen to fail on a bad input, by the tests below.

==============================================  ==============================
Test                                            Bad input
==============================================  ==============================
``test_stamped_netlist_is_refused``             a netlist stamped already
``test_netlist_without_the_mark_is_refused``    no DP16KD with the mark
``test_bad_identity_is_refused``                kind, commit, release or grid
                                                out of range
``test_source_without_git``                     a folder outside git gives
                                                commit 0 and the dirty flag
``test_stage_restamps_another_commit``          the same netlist with another
                                                commit is stamped again
``test_one_bitstream_twice``                    one bitstream at both places
``test_kinds_swapped``                          golden at 0, primary at
                                                0x800000
``test_grids_differ``                           golden image at 23 offsets
``test_grid_other_than_the_build``              ``--grid 23`` on a 21 image
``test_identity_rom_missing``                   golden image without the mark
==============================================  ==============================

Not covered
-----------

* A readout request in the first cycle after an ``sdram_clk`` reset, which
  the register port cannot issue (see ``t_resets_sdram``).
* The golden image fallback of the configuration engine, which needs a
  board, and with it the identity read after a real reload.
* The phase of the oscillator after a replay, as described above.
* Bit errors on the data lanes, skew between the lanes at the source, and
  link clock jitter at the top level. The lane tap bench covers skew and
  jitter for one group.
* A change of the group skew during a run, and a relock of a group at a new
  phase.
* The bench does not check how long a frame on the wire waits for a report,
  or the 12-byte gap beyond the receiver's minimum.
