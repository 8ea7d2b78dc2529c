Design review
=============

The plan was reviewed against the requirements before design work started,
and the cases below were each worked through the plan by hand. Every row gives
the failing case, its severity, the fix now in the specification and the test
or run that must show it. A test marked *not yet written* does not exist in
the repository yet, and its row is open.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Back-to-back occasions with window delays 400 then 100 leave 212
       samples between windows, and single 2,048-word buffers read one stream
       after another lose the last windows of streams 5 to 7.
     - high
     - Window ring of 2,560 words per stream storing window samples only,
       and a minimum window spacing checked at commit.
     - Top-level case ``b_back_to_back``: back-to-back occasions at the
       minimum accepted spacing with both groups closing together, after the
       same schedule one sample closer is rejected.
   * - 2
     - With period 1 and beams X and Y alternating, X is still being
       correlated when Y's settings are latched.
     - high
     - A ring of four occasion records, tagged through windows, bins,
       transforms, search and report.
     - Top-level case ``c_alternating``: two beams alternating every
       millisecond with different roots, steps and thresholds, and a host
       write to the beam in use.
   * - 3
     - A run-time rule that skipped occasions on a large delay drop also
       skipped occasions that did not overlap.
     - medium
     - The schedule is checked on commit against the real window times and
       rejected with a reason.
     - Control testbench commit rejection cases (``tests/unit/control_dev``),
       and top-level case ``d_rejected`` (a delay falling from 2,000 to 100
       with an idle millisecond runs without loss).
   * - 4
     - The chirp ``exp(j pi v k (k+1) / 839)`` moves the peak by
       ``420 (v - 1) mod 839`` samples, and a half-wave table of odd length
       has no cosine.
     - medium
     - ``p = 420 (v j^2 + j) mod 839`` for element ``j`` of the spectrum
       (bin ``j - 419``), with a quarter-wave table of 840 entries indexed by
       ``4 p``.
     - ``test_reference_is_conjugate_of_root_dft`` (model) for roots 1, 129,
       700 and 838, and ``tests/unit/test_engine.py`` root generator cases
       against the model.
   * - 5
     - A whole-bin frequency shift equals a cyclic delay shift, so one
       preamble peaks in every offset hypothesis and would be reported up to
       21 times.
     - high
     - Zone search per residual offset and one candidate per enabled
       preamble, merged over hypotheses and residuals.
     - ``test_one_preamble_one_entry`` (model), and the search unit
       testbench ``tests/unit/test_search.py`` against the model.
   * - 6
     - The plan placed 57 pins in bank 1, which has 48 balls in CABGA756.
     - high
     - SDRAM address and control, host port, MDIO and PHY control move to
       bank 0 (39 of 56), bank 1 keeps SDRAM data and RGMII (44 of 48).
     - ``scripts/check_pins.py`` with 19 rejected bad plans in
       ``tests/test_check_pins.py``, and the full placement with the frozen
       constraints (run record in ``runs/``).
   * - 7
     - Pre-added operands of a three-multiplier product are 19 bits with
       18-bit data and need two multipliers each.
     - medium
     - Every operand of a three-multiplier product is 17 bits, in the RTL and
       in the bit-exact model.
     - Synthesis count of MULT18X18D per unit (run record in ``runs/``), and
       the loss run on the 17-bit model (``runs/2026-12-21-loss-run.md``,
       0.04 dB).
   * - 8
     - Widening to 23 offsets made step 9 illegal, which narrowed the widest
       grid.
     - medium
     - Step at most 8 in both builds.
     - ``test_grid_edge_at_23_offsets`` (model), and the engine testbench at
       23 offsets and step 8 (``tests/unit/test_engine.py``).
   * - 9
     - A link reset cleared the oscillator words and lane delays, so a group
       resumed without derotation.
     - high
     - The DSP domain keeps every link-domain setting and replays it after
       each reset release.
     - Top-level case ``f_clock_loss``: a clock loss in the second of seven
       repetitions with Doppler, drift and lane delays.
   * - 10
     - The alive toggle sat inside the reset it released, a 500 ns dropout
       went unseen, and a two-bit slip was not detected.
     - high
     - Toggle outside the link reset, watchdog masked only during start-up,
       framing word and sample count checked.
     - ``tests/unit/test_link.py``: ``clock_stop_and_return``,
       ``dropout_500ns`` and ``two_bit_slip``.
   * - 11
     - With group B half a millisecond behind A, marker jitter paired B's
       marker with millisecond n and then n + 2.
     - medium
     - One millisecond count per group with its offset fixed at lock.
     - Control testbench relock case (``tests/unit/control_dev``), and the
       top-level cases ``b_back_to_back`` (skew 0), ``a_preambles`` (0.25 ms),
       ``g_flip`` (0.5 ms) and ``c_alternating`` (0.75 ms), each with the two
       link clocks drifting apart by 45 to 77 ppm except ``b_back_to_back``,
       and ``f_clock_loss``, where group A relocks after a 0.5 ms stop.
   * - 12
     - Protecting only the golden region let an erase of the boot pointer
       sector or a status register write leave an unbootable board.
     - medium
     - Opcode and address whitelist in the bridge, and block protection.
     - ``tests/unit/test_flash_bridge.py`` with the project's flash model:
       every opcode outside the whitelist and every program or erase outside
       the primary slot refused and absent from the pins, and a reset during
       a page program or an erase leaving the golden image and the jump
       intact; top-level case ``r_flash``.
   * - 13
     - A gap of 146 cycles between transforms and swapped group closes at 23
       offsets left a stream's bins held when extraction needed them.
     - medium
     - Transform gap of at most 32 cycles, fixed extraction order with
       skipping of held streams, spacing derived from engine time.
     - Top-level case ``e_full_load``: one occasion every millisecond at 23
       offsets with link B swinging by 50 ppm so the group closes swap every
       millisecond.
   * - 14
     - The readout command, capture freeze, readout credit and network
       addresses had no listed crossing.
     - low
     - Entries added to the crossing table.
     - ``make crossings`` (``scripts/check_crossings.py``) on the synthesized
       netlist of the whole design, with its bad cases in
       ``tests/test_crossings.py``, and the routed delays of every crossing
       (``scripts/crossing_delays.py``, run record
       ``runs/2026-12-21-whole-device``).

Second review cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 15
     - Root 2, step 2 and a preamble one bin off frequency: every hypothesis
       peaks about half a sequence from the preamble's zone, so nothing or a
       wrong index is reported.
     - high
     - The search reads every profile once per residual offset, so every
       whole-bin offset in the span is tested against the enabled preambles.
     - ``test_sign_conventions`` and ``test_one_preamble_one_entry`` (model)
       with offsets between grid points, and ``tests/unit/test_search.py``
       with planted peaks in several residuals.
   * - 16
     - All streams invalid in the last repetition: the search never runs, the
       record is never freed and the ring of four locks up after three more
       occasions.
     - high
     - Every occasion closes on an end-of-occasion event, searching the stored
       profiles or sending a no-data report, and frees its record.
     - ``test_last_repetition_invalid_still_reports`` and
       ``test_no_data_only_without_accumulation`` (model), the no-data case
       of ``tests/unit/test_search.py``, and top-level case
       ``k_links_restart`` (both clocks lost before the last of three
       repetitions).
   * - 17
     - A returning group waited for a whole window, which with a 20 ms period
       took 39 ms instead of at most 10 ms.
     - medium
     - The group is valid once the replay is acknowledged, framing has
       relocked and the decimator has settled.
     - ``clock_stop_and_return`` in ``tests/unit/test_link.py`` (valid
       0.85 ms after the return), and top-level case ``l_period_20`` (a 20 ms
       period and a clock return 1 ms after the occasion's first window
       started).
   * - 18
     - A host write of a new delay to a running beam made its next window
       overlap the one still running, and no check saw it.
     - medium
     - Beam and schedule changes take effect only through a commit, and the
       check includes the step from the old settings to the new.
     - Control testbench transition case (``tests/unit/control_dev``). The
       new settings start after an idle millisecond instead of being
       rejected.
   * - 19
     - One flipped bit on the frame lane reset the link and lost several
       milliseconds of four good streams.
     - medium
     - Isolated framing errors are counted, and only repeated ones reset the
       link.
     - ``tests/unit/test_link.py``: ``lock_and_errors_kept`` (single and
       isolated bad words, one missing marker) and ``marker_missing_twice``.

Findings on the receive interface and lane delay changes
--------------------------------------------------------

The RGMII receive delay cells, the lane check and the start-up sequence were
worked through in the same way before their RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 20
     - RXD and RX_CTL entering IDDRX1F without a delay are sampled 0.455 to
       1.495 ns after the RXC edge at the pins, past the 1.0 ns of data
       valid that an RGMII-ID PHY guarantees, so hold fails on every bit.
     - high
     - DELAYG in ``SCLK_CENTERED`` mode on the five inputs, for which the
       data sheet gives 0.52 ns of setup and hold at the pins.
     - ``tests/unit/test_rgmii_rx.py``: every byte correct with the delay at
       1.0 ns of data valid, every byte wrong without it, and the window
       edges at 0.52 ns.
   * - 21
     - With 128 taps per lane set from host registers and random sample data
       on the data lanes, the host cannot tell an open eye from a closed one,
       nor a lane sampled one bit away from the frame lane.
     - high
     - Lane check against a training word that differs from its rotations,
       per-lane counts, and a sweep procedure in the specification.
     - ``tests/unit/test_lane_check.py`` and the skewed-lane bench
       ``tests/unit/test_lane_taps_bench.py`` (taps near both ends of the
       range, two partial frame eyes, bad choices failing).
   * - 22
     - A lane check started just after a lane delay write reads a stale
       locked flag and counts words from the receiver's search.
     - medium
     - The link side ends a check at once when ``locked`` is low, and the
       result is not valid.
     - Lock lost and not-locked cases of ``tests/unit/test_lane_check.py``.
   * - 23
     - A host that enables the MAC before the PHY's receive delay is set
       counts every received frame as an error and answers no ARP request.
     - low
     - The start-up sequence sets the PHY delay before ``MAC_CTRL`` and
       checks the read-back values.
     - Top-level case ``u_bringup``, which follows the sequence from reset to
       the first reports.

Findings on the release records
-------------------------------

The records of releases 1.0 and 1.1 were read against the requirements in the
same way, looking for a configuration, a netlist or a timing figure that the
runs did not cover.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 24
     - The flash image held one bitstream at both addresses, and no register
       told which image ran, so after a reload the host could confirm neither
       an update nor a fallback to the golden image.
     - medium
     - Identity registers ``VERSION``, ``SOURCE`` and ``IMAGE`` from one
       block RAM that the flow stamps after synthesis, a golden build of the
       same netlist on the committed seed, and a flash check that reads both
       identities back from the bitstreams.
     - Top-level case ``v_identity``, ``tests/test_identity.py`` and
       ``tests/test_flash_image.py`` (identical images, swapped kinds,
       differing grids, missing mark). The reload itself needs a board.
   * - 25
     - The loss run judged one configuration (21 offsets, two repetitions,
       ``Ncs = 0`` with two preambles), while the register port allows 23
       offsets, 1 to 16 repetitions and small zones with every preamble
       enabled. The level table gave the other repetition counts as
       estimates.
     - medium
     - The loss run takes named configurations (reference, 23 offsets, 1 and
       16 repetitions, ``Ncs = 26`` with 64 preambles), resumes from its saved
       trials and records the largest profile and correlation output of each.
     - ``make loss`` with every configuration, ``runs/2026-12-23-loss-configurations.md``,
       and the model tests of the loss check (a loss above the limit and an
       undecided point fail).
   * - 26
     - The netlist smoke test ran on the 21-offset netlist only, and a LUT
       inverted in the round-robin drain of the candidate queues went unseen,
       because the table does not depend on the drain order.
     - low
     - A 23-offset case with unevenly filled queues (``v_uneven_queues``) runs
       on the 23-offset netlist, and every netlist run is compared frame by
       frame and in time with the RTL run of the same case. The drain fault is
       found from the round-robin pointer's enable.
     - ``make smoke``: both cases pass, the drain fault delays the reports by
       12.9 us and is caught, the extraction fault is caught.
   * - 27
     - nextpnr-ecp5 gives the global clock nets no delay, so its hold check
       holds no clock skew, and no hold slack was recorded.
     - medium
     - ``make hold`` computes the hold slack of every endpoint from the
       tool's minimum delays of the routed design and compares it with the
       skew of the clock branches that feed the pair (local figure within a
       row branch, device figure otherwise, both assumed).
     - ``tests/test_hold_report.py`` and ``runs/2026-12-23-hold-slack.md``.
       About 200 endpoints between neighbouring rows stay short of the
       assumed device figure and are listed.
   * - 28
     - One of the three other seeds missed a clock at each grid (link A in the
       retune index compare at 21 offsets, ``dsp_clk`` on a window ring flag's
       reset at 23), and the endpoint lists showed further paths within
       0.5 ns of their period, so a later change could lose the committed seed.
     - medium
     - Every listed endpoint was traced to its cause and fixed in the RTL
       (registered compares, local copies of wide enables and selects,
       registered LUT RAM write data, banked queue RAM), each changed unit
       timed alone.
     - ``make pnr`` on four seeds at both grids, recorded in
       ``runs/2026-12-23-closure/``.
   * - 29
     - A Zadoff-Chu preamble peaks at nearly full height under every
       whole-bin reading of the span, delayed by ``-v d`` samples. With
       ``Ncs = 26``, every preamble enabled and step 8, only 31% of the
       entries carried the transmitted timing and each preamble was also
       reported on the other 31 zones of its root, so the gNB would take a
       wrong timing advance.
     - high
     - The specification states the ridge, when the timing is unique
       (``1 <= Ncs <= R(u)``) and when enabled zones stay apart, and why no
       merge rule can recover the timing. The interface document gives the
       host's rule with worked examples at both grids, and the host module
       computes it.
     - ``tests/host/test_alias.py`` (the rule against the bit-exact model's
       profiles and candidates, a planted sign error fails) and the loss
       configuration ``step1`` (``runs/2026-12-23-loss-timing.md``).
   * - 30
     - The loss run counted a detection whenever the transmitted preamble's
       entry existed, whatever its timing, and did not count the entries of
       preambles that were not sent.
     - medium
     - Timing-correct detection (within 1.04 us, assumed) is judged beside
       detection, with the share read within half a bin of the transmitted
       offset and the entries of the other enabled preambles per trial.
       Four repetitions and a configuration with unique timing were added.
     - ``model/tests/test_loss_run.py`` and ``runs/2026-12-23-loss-timing.md``.
   * - 31
     - The host software had no reference for the register protocol, the
       start-up sequence and the datagrams, and the bench encoded them on its
       own, so an error shared by both would go unseen.
     - medium
     - The host module ``prach_host`` (``doc/host.rst``) encodes beams,
       commits, the start-up sequence and the identity read, and decodes the
       datagrams. The top-level bench writes and decodes through it.
     - ``make host-test`` (each check against the interface tables, the
       model's encoder or the identity stamp, each seen failing once) and
       ``make top``.
   * - 32
     - Release 1.2 met every clock on one seed only, and two seeds at 23
       offsets did not converge in the router. The occasion controller had
       moved into the middle of the die where the bin store's read buses
       cross, and the bin store's select and write copies held half of the
       overused wires when the router turned.
     - high
     - The engine registers the bin word twice on its way in, the end queue,
       slot enables, candidate table, receive counter read, flash bridge
       mark and front-end feed enables are decoded a cycle early, and the
       candidate table is split into four banks. The bin store with one
       select register was tried and diverged at 23 offsets.
     - ``runs/2026-12-23-margin-cause/``, ``make pnr`` on four seeds at
       both grids (``runs/2026-12-23-closure-2/``) and release 1.3
       (``runs/2026-12-23-release-1.3/``): the committed seed meets with 250
       and 200 ps, no second seed does. Holding the occasion controller in a
       region left of the bin store routed three seeds at 21 offsets and none
       at 23 (run 12), so its place in the middle is not fixed.
   * - 33
     - With both release targets side by side, three netlist builds of the
       smoke test were stopped by the kernel for lack of memory.
     - low
     - The release targets run the tests, the place and route seeds and the
       smoke test with coverage in turn, beside the loss run, with two smoke
       builds at a time, and log the machine's memory.
     - ``tests/test_memory_log.py`` and release 1.3
       (``runs/2026-12-23-release-1.3/``), whose two targets ran side by side
       with at most 26.4 GiB of the 47 GB machine in use.
   * - 34
     - Release 1.3 carried the DSP, transmit and link resets on primary
       clock networks. nextpnr gives such a net no delay and the network's
       insertion delay is paid once by a reset read as data, so the release
       to 554 to 9,064 pins was timed by no analysis.
     - high
     - None in the image. Four arrangements in general routing (one flop
       per unit, copies per 48 loads, and two that keep the release nets
       from the placer) did not route on the full device, so the resets are
       on primary networks again. The routed design is checked for
       non-clock nets on primary networks and for the worst release of
       every domain.
     - ``tests/test_check_globals.py``, ``tests/test_reset_paths.py`` and
       ``make globals`` and ``make resets`` on the routed design, both seen
       failing on release 1.3 (``runs/2026-12-24-reset-release/``), and the
       runs of ``runs/2026-12-24-closure/`` and
       ``runs/2026-12-25-reset-routing/``. This row is open.
   * - 35
     - The identity ROM, bound below row 22, was a second fixed cell on the
       register bus. It drew the register read path, the flash bridge and
       the MDIO master down and to the left and pushed the occasion
       controller into the middle of the die, where the bin store's read
       buses cross.
     - high
     - The ROM is left to the placer instead of bound to a site. The ROM on
       row 22 beside the register file, with the report FIFO on row 46, was
       tried and not adopted.
     - Bisection of ``b7d0bc2`` to ``4720637`` on seed 3
       (``runs/2026-12-24-controller-cause/``), the runs of
       ``runs/2026-12-24-closure/`` and ``runs/2026-12-25-layout/`` (bound
       to row 46 no seed routed; deleted, seed 3 met every clock at 21
       offsets; free, seed 4 did). At 23 offsets the grid routed again only
       with the changes of row 46.
   * - 36
     - The search's round-robin drain picked the queue in the cycle of use
       through two 8-bit subtract chains, seven LUT levels, and the search
       array missed its third above the clock out of context on two of six
       runs.
     - medium
     - The pick is a register computed a cycle ahead from each queue's next
       flags, in the same order.
     - ``make ooc`` (every run of the search array and zone search above
       150 MHz), ``tests/unit/test_search.py`` and the cycle-by-cycle
       comparison of ``runs/2026-12-24-search-pick.md``.
   * - 37
     - The routed endpoint analysis propagated no arrival through a DCCA,
       so a reset read as data through its primary network was missing and
       a seed was refused.
     - low
     - The DCCA is passed like a LUT with nextpnr's own delay.
     - ``tests/test_routed_endpoints.py`` (a routed case with a DCCA into a
       carry chain, failing on the old analysis).
   * - 38
     - ``link_reset`` had a synchronous reset on ``dsp_clk``, which does not
       run until its PLL locks, so the link domain left power-on with
       unknown control state.
     - medium
     - ``link_reset`` is set asynchronously by the DSP reset.
     - ``make -C tests/unit/link_dev link`` (four-state run, no unknown
       control output after reset).
   * - 39
     - The host module wrote a beam whose reported timing is not unique, or
       whose aliases meet, without a word.
     - low
     - The host module refuses such a beam unless the caller asks for it,
       and names the failing point and its readings.
     - ``make host-test`` and ``test_ambiguous_timing_asked_where_the_rule_fails``
       in ``make top``.
   * - 40
     - The control block took 6,270 LUT sites out of context against 1,800
       in the customer's table. Writes through the group number as an
       index built a feedback multiplexer on every bit of the retune words
       (about 600 LUTs), and the commit check kept a 112-flop copy of the
       schedule.
     - low
     - Each group's fields are written under their own enable, the commit
       check reads the schedule from the register file, which refuses
       writes to it while a check runs, and data registers that are written
       before they are read leave the reset.
     - ``runs/2026-12-24-lut-sites.md`` (5,576 sites, equivalence of two of
       the three changes proved by yosys, ``make top``, ``make ooc``) and
       ``runs/2026-12-24-control-resets.md``. At 23 offsets the control files
       before these changes route better in the first 40 router iterations
       on two seeds and diverge later as well (``runs/2026-12-24-closure/``).
   * - 41
     - A group returning after a clock loss was armed for its first
       millisecond with the streams valid at the arm, before it had settled,
       so the first window after every relock was reported invalid. A group
       whose first marker followed the reference group's marker had passed
       the next millisecond before it was numbered and lost that window too.
     - high
     - The ring judges a window's streams by the group's validity while the
       window runs, and an unnumbered group passes no millisecond that its
       first marker can still be numbered, so it is armed for the
       millisecond after that marker (row 45 adds the window of the
       marker's own millisecond).
     - Top-level cases ``w_relock_ahead`` and ``w_relock_behind`` (both
       failing before the fix), the ``relock_phase`` scenario of the control
       bench.
   * - 42
     - A first marker that came exactly four ``dsp_clk`` cycles after a step
       of ``occasion_ms`` read the half-millisecond phase of the step before
       and was numbered one too high, so the group ran a millisecond off the
       other until it lost lock again.
     - medium
     - The half-phase flag clears with the phase at the step.
     - ``relock_phase`` scenario of the control bench (offset of four
       cycles), failing before the fix.
   * - 43
     - The report of an occasion closed with no link up carried streams
       ``0xFF`` and flag bit 1 clear, so a host reading byte 18 took an empty
       report for a full one.
     - medium
     - A no-data report carries streams 0 and flag bit 1.
     - Top-level case ``x_no_link`` and the closed case of
       ``tests/unit/test_search.py``, both failing before the fix.
   * - 44
     - The transmit and readout strobes into the report path's output
       stage and the readout FIFOs were masked with their domain reset,
       which asserts between clock edges, while those registers are outside
       that reset. A skewed assertion could take one word of two and leave
       every later report frame two words off.
     - high
     - Those strobes come from flops that the reset clears at an edge, or
       are masked by a copy of the reset taken at an edge, and data
       registers no longer take a reset through their enables.
     - ``make reset-strobes`` (32 findings before the fix, 0 after), the
       transmit and capture benches that assert the reset between edges.
   * - 45
     - A group that relocked at its marker of millisecond ``n`` held no arm
       for ``n``, because that arm comes with the marker before, so its
       window of ``n`` was retired although the group is valid ``SETTLE``
       samples after the marker. An arm lost with the lock also left its
       millisecond counted as passed, so the other group's first take of
       that millisecond retired the window.
     - high
     - At the first marker after lock the controller gives the window of
       that millisecond as a late arm (``arm_late``), which the ring takes
       at once against the index reached. An arm waits while the group is
       locked and starts only if the group is valid at its start index. An
       unnumbered group passes ``occasion_ms - 1``, and a lost arm's
       millisecond counts as not passed.
     - Top-level cases ``w_relock_marker_ahead`` and
       ``w_relock_marker_behind`` (streams ``0x0F`` before the fix), and the
       harness rule that every window starting after a return is used, under
       which ``h_resets_link`` and ``j_link_faults`` failed with the late arm
       alone (``runs/2026-12-25-relock-marker.md``).
   * - 46
     - At 23 offsets every seed diverged in the router. The overuse sat on
       the bin store on row 70 and the area above it, first on the bin
       store's stream select and read nets, whose eight memories per select
       quarter were spread over the whole span, then on the zone search,
       the merge and engines 0 and 3. Those two engines carried their
       transform delay line in distributed RAM at 23 offsets (about 330
       logic cells each) beside the bin store, although their row had free
       block RAM sites.
     - high
     - The bin store's imaginary-half memories are placed on the left of its
       span and the real halves on the right, and engines 0 and 3 keep the
       delay line in block RAM at both grids. Swapping engines 1 and 2, so
       that the engines of one memory port share a side, was tried and
       made the routing worse.
     - ``runs/2026-12-25-layout-23/``: seeds 3 and 2 meet every clock at
       both grids, ``make unit`` and ``make top``.
