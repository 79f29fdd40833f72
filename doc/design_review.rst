=============
Design Review
=============

The plan of the occlusion blender was checked against its requirements in
two rounds before design work began. Concrete cases were worked through the
plan and its budgets were recomputed, and each fault below comes with the
case that shows it. The eight faults R1 to R8 of the first round were all
accepted and the plan was changed. The second round, on the changed plan,
found the four faults S1 to S4, which were fixed in *Occlusion Blender
Specification*. A third round read the plan for a drop-in speed grade at
625 ps, with up to three added stages, against the bench, the RTL and the
budgets of release 1.2, and found the five faults G1 to G5. G1 and G4 are
fixed in the bench. G2, G3 and G5 were taken into the plan of that grade
(*Speed-grade study: 1.1's function at 625 ps*, section Plan for 1.3), and
release 1.3 (run S4) closes them. It needed no added pipeline stage, so it
keeps the latency of 21 cycles and the output FIFO's ``DEPTH`` of 24. It
was signed off at 625 ps with the locked limits of the speed grade's
sign-off configuration (``occlusion_blender_g1600``), whose whole run ended
in SIGNOFF PASS (*Release 1.3: the 1.6 GHz speed grade*, and *Whole
sign-off runs*, section Release 1.3, run S4). A fourth round read the plan
for spare islands in the 1.41 GHz block of release 1.4 against the
project's own checks, the kit's cells and the floorplan of release 1.2, and
found the five faults P1 to P5. Release 1.4 (run K5) closes P1, P2 and P5.
P3 and P4 concern the metal-only ECO that follows 1.4, whose run covers
them. A fifth round read the plan of that ECO (ECO 2, release 1.4.1, the
stripe-done flag) and found the six faults D1 to D6. Release 1.4.1 (run W1,
*ECO 2: a stripe-done flag in STATUS*) closes P3, P4 and D1 to D6, and its
whole sign-off run ended in SIGNOFF PASS. Two faults of release 1.4.1 at
the stripe start were found after its release, T1 and T2, of which T1 is a
case that the fix of S1 left open. Release 1.5 repairs both in the RTL and
is laid out again (*Release 1.5: the stripe start repaired*). A sixth
round read the plan of 1.5 against the requirements and found the five
faults V1 to V5. All five lay in the documents, which were fixed, and the
RTL of 1.5 already behaved as the fixed text states.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With both ``tready`` high, the camera sends a beat in a cycle
       without a rendered beat. The camera beat transfers and is lost if
       only pairs are taken, or a shared registered ``tready`` falls for
       both inputs and the rendered beat can never enter. A combinational
       join would leave 48 ps between the two port budgets.
     - high
     - Each input has its own two-entry skid buffer and registered
       ``tready``. A pair is taken when both heads hold a beat and the
       output FIFO has credit.
     - bench run bubbles (independent bubbles and a long rendered gap)
   * - R2
     - With clamping and two flush rows, the bottom centre rows of a stripe
       leave 274 and 530 cycles after their last pixel entered, against a
       limit of 24.
     - high
     - Upstream supplies a two-row apron above and below each stripe.
       The block never clamps, has no flush rows, and counts the apron in
       ``rows``.
     - bench run workload (``latency_cycles`` over every window, last rows
       included) and the latency check of every run
   * - R3
     - With reads issued in one cycle and the write in the next, the last
       write of a row and the first read of the same macro for the next row
       fall on one edge.
     - high
     - One stage issues a beat's write and its four reads at one address
       on one edge, after the confidence is registered.
     - the line-buffer assertion in the line-buffer controller, across row
       boundaries in bench runs bubbles and gaps
   * - R4
     - A stripe of 24 beats a row follows a full stripe back to back. The
       full stripe's last output leaves about 17 cycles after the narrow
       stripe's first beat entered, so the settings copy never reloads and
       the narrow stripe runs with 256 beats a row. A stripe of apron only
       never reaches a last output beat and stays busy.
     - high
     - After a stripe's last input beat both ``tready`` stay low until the
       pipeline and output FIFO are empty. The stripe then ends and the
       settings reload.
     - bench run stripes
   * - R5
     - All 25 taps are black across a depth edge (ten at 400 mm, fifteen at
       2,000 mm, rendered at 1,000 mm). Both classes are present and both
       means equal the centre, so alpha divides 0 by 0.
     - medium
     - A pixel is a boundary pixel only when both classes are present and
       ``d_fg + d_bg > 0``. Every other pixel keeps the mask.
     - bench run flat_edge
   * - R6
     - A framing error raises a one-cycle pulse from 1,418 to 2,127 ps,
       and the ``csr_clk`` register samples at 1,418 and 2,836 ps and
       misses it. The outcome of an error meeting its clear was undefined.
     - medium
     - Sticky flags are held in the ``clk`` domain and read as levels. A
       clear request lasts a whole ``csr_clk`` cycle, and a new error in
       the cycle of its clear wins.
     - bench run errors
   * - R7
     - By estimate at SS with LVT cells, the compare stage with the macro
       write takes 810 to 850 ps, three quotient bits about 980 ps and a
       25-input tree about 920 ps, against 709 ps. One-stage 8x8 products
       need more SLVT cells than the 32% limit.
     - high
     - The confidence is registered before the buffer access, a divider
       produces two quotient bits a stage, products and trees take two
       stages and the blend three. The pipeline is 21 cycles with 3 in
       reserve.
     - placed timing at SS with scan flip-flops, clock gates, OCV and
       uncertainty, and the SLVT share (runs record)
   * - R8
     - Stages 8 to 10 share one clock gate enabled by the valid of stage 7.
       After a bubble a pixel waits in stage 8 for the next beat, so a gap
       adds its length to the latency and the last windows of a stripe
       never leave. An enable taken from ``rnd_tvalid`` reaches a gate near
       the root about 55 ps late.
     - high
     - One gate for each stage and lane, enabled by the registered valid of
       the stage before. The valid bits, skid buffers and input register
       are on the free clock.
     - bench run gaps (bubbles of 1 to 30 cycles, also at stripe ends) and
       the idle power of bench run workload
   * - S1
     - A core reset in mid-stripe leaves the block misaligned to the
       stripes, because the rest of the interrupted stripe is taken as the
       start of a new one.
     - high
     - While no stripe is in progress, each input discards beats without
       ``tuser`` on its own, and a stripe starts when both heads carry
       ``tuser``.
     - bench runs core_reset and framing
   * - S2
     - The skew between the ``clk`` and ``csr_clk`` pins had neither a
       limit nor a margin, although every register value crosses into the
       core in one 709 ps path.
     - medium
     - The skew is at most 20 ps in either direction at integration, and
       it is added to the setup and hold uncertainty of every path between
       the two clocks.
     - the func constraints and sign-off timing
   * - S3
     - A clear request two core cycles long erased an error that arrived in
       its first cycle.
     - medium
     - The clear acts only in the first core cycle of each request, found
       as a rising edge in the ``clk`` domain, and a new error in that
       cycle wins. The request returns low between clears.
     - bench run errors
   * - S4
     - The rounding of the class means was undefined. Foreground red values
       of 10 and 11, a centre of 11 and a background of 12 (other channels
       equal) give alpha 128 with floor means and 255 with rounded means.
     - medium
     - Each mean is ``floor(sum / count)``, and the reciprocal constants
       reproduce it for every count from 1 to 25 and every sum.
     - the model's self-test and the lane's exhaustive reciprocal check
   * - G1
     - The backpressure run expects the first beat of each stripe valid in
       exactly cycle 21 at two lanes, so a pipeline of 22 to 24 cycles fails
       the bench and mutant checks of every configuration that has one.
     - high
     - The cycle comes from the bench define
       ``OCCLUSION_BLENDER_OUTPUT_CYCLE``, which the design description's
       bench defines set, with 21 and 24 as the defaults at two lanes and
       one.
     - the planted fault of the bench: the backpressure run with the define
       at 22 fails on the 21-cycle RTL
   * - G2
     - Credit is taken in cycle 1 and returned at the pop, so at a latency
       of L cycles L - 1 beats hold credit. ``DEPTH`` 24 keeps one beat a
       cycle only up to a latency of 23; at 24 the throughput falls below
       1.
     - high
     - ``DEPTH`` is the latency plus one, 25 at a latency of 24. Release
       1.3 added no stage, and at its latency of 21 cycles ``DEPTH`` 24
       serves.
     - the credit run of the 625 ps study at latency 21 (``DEPTH`` 22
       passes, 21 fails), and the workload run of release 1.3 (run S4),
       which gives 21 cycles of latency and a throughput of 1.000 with
       ``DEPTH`` 24 under the goals of the locked limits
   * - G3
     - The budgets outside the block stay in picoseconds, so the inside
       time of every port falls by 84 ps, and an added stage does not
       shorten a port path. Scaled from 1.0, the rendered input,
       ``out_tready`` and camera input paths come to about -25 to -36 ps.
     - high
     - The slack of each interface is reported at SS and FF before any RTL
       change, and the plan closes them with the port registers' clock
       arrival inside the 30 ps window, hold padding on the short input
       paths only, and ``out_tready`` kept off clock gate enables. Release
       1.3 met every interface without these levers, so none of them was
       applied.
     - runs Q1 and Q2 of the 625 ps study, by interface, and the interfaces
       of run S4 at SS and FF. Its worst setup path, from ``rnd_tvalid``
       into the rendered skid buffer, has +15.4 ps at sign-off, and the
       port-register skew is 26.3 ps against the limit of 30 ps.
   * - G4
     - Every configuration has the twelve bench runs that the sign-off
       command allows, and a new case folder is played by no run, so a
       surviving mutant in new logic cannot be answered without changing
       the bench.
     - medium
     - A run plays one more case folder named by ``+extra_case``, with the
       same checks.
     - the planted fault of the bench: a copy of a case with one output
       byte changed fails the run that plays it
   * - G5
     - Idle power is mostly clock power and rises with frequency, so an
       idle cap of 4.94 mW (1.1 at 709 ps) against a busy cap scaled to
       625 ps holds the two to different bases. 1.1's tree draws about
       5.6 mW idle at 625 ps.
     - medium
     - Idle standard-cell power at 625 ps is at most 5.60 mW, no more
       energy a cycle than 1.1, beside the 14% ratio.
     - the locked limits of the speed grade, whose standard-cell power
       goal of 62.5 mW run S4 met with 57.53 mW, and the idle-power check
       at 625 ps, which holds the 14% ratio and read 4.77 mW (8.30%) on S4.
       No check holds the 5.60 mW cap itself, and S4 lies under it. Runs
       Q1 and Q2 had estimated 4.73 and 4.78 mW after the tree.
   * - P1
     - Tied spare flops fail the chain stitch and the scan and clock
       checks: the stitch traces every scan flop's clock and stops on one
       driven by a TIELO, and the floorplan check and the clock report
       count about 236 flops without a clock or a chain.
     - high
     - Spare cells share the prefix ``spare_``. The stitch, the floorplan
       check and the clock report leave them out and print how many, and
       still fail on any other unclocked or unstitched flop.
     - run K5: the stitch, the floorplan check and the clock report each
       left out 276 spare flops and passed. The faults
       ``spare_flop_clock_tied`` (placed DEF) and
       ``spare_netlist_clock_tied`` (routed netlist) tie one functional
       flop's clock low, and both checks then fail. Sign-off passed its
       clock checks with the spare clocks tied low, so no clock gate of
       their own was needed.
   * - P2
     - ECO 1 took 10 AND4, 32 AND2 and 2 inverters. Islands of NAND2,
       NOR2, inverters, AOI22, OAI22 and XORs alone would need about 96
       gates from 10 to 18 islands, 45 to 60 um away.
     - high
     - Each island adds AND2, OR2, NAND3, NOR3, an AO22 and a third
       inverter, 21 cells in all.
     - ``scripts/spare_map.py`` on K5's placement: ECO 1 maps onto 7
       islands and 92 spare cells, the farthest island edge 23.0 um from
       the compare-stage registers that ECO 1 feeds
       (*Release 1.4: spare cells for metal-only fixes*, section ECO 1 on
       the islands). The metal-only ECO after 1.4 is the run itself.
   * - P3
     - A fix flop hung on the nearest free-running leaf loads on invalid
       cycles where the gated RTL register holds, and one hung on a gated
       leaf stops while the stripe is idle.
     - medium
     - The flop takes a leaf of the same clock gate as the registers it
       joins, traced through gates and buffers.
     - closed by run W1: the request flop hangs on the leaf of the
       ``clear_request`` registers and the core flops on that of the
       ``clear_request_q`` registers, neither behind a clock gate, and
       ``make eco2-equiv`` proves W1's netlist equal to the patched RTL
       with every register free (EQUIVALENT, 28 s). Arrivals of the new
       flops and of every other sink of both leaves, with their FF hold
       before and after: *ECO 2*, section Clock taps.
   * - P4
     - A flop stitched by metal into a chain of 984 breaks the scan
       balance, one of the other domain breaks its chain's clock, the
       chain list that the shift simulation reads is stale, and the new
       hop has no hold padding.
     - medium
     - Stitch into a chain of the flop's own domain that holds one flop
       fewer than the longest, rewrite the chain list, and time shift hold
       at FF.
     - closed by run W1: the request flop in chain 15 (482 to 483), the
       core flops in chains 12 and 13 (983 to 984 each), the chain list
       rewritten, ``make eco2-scan-check`` shifting all 16 chains with
       their new lengths and parities, the floorplan check's scan balance
       of 983 to 984, and shift hold at FF on each new leg of +13.24 to
       +73.89 ps (*ECO 2*, section Scan hops in shift mode).
   * - P5
     - 15 cells in 1.65 um2 need ``xp`` cells, which the flow bars, and the
       free area is about 23,500 um2 rather than 20,000, so the 10 um reach
       needs about 118 islands.
     - medium
     - Islands of sizes that the flow may use, about 118 of 21 cells.
     - run K5 and ``make spare-spare-check``: 138 islands of 21 LVT cells
       without ``xp`` sizes, 2,898 cells in 360.2 um2, the farthest point
       of the 22,866 um2 of standard-cell area 9.57 um from an island. The
       grid gives 136 islands and the reach adds 2. There are more than
       118, because the grid's first and last rows and the macro edges
       cut islands' reach short.
   * - D1
     - A used spare flop keeps its ``spare_`` name, so checks that skip the
       name let it off every chain and out of the clock report.
     - high
     - Decide spare or functional by connection, and list the used spares
       against the ECO's own list.
     - ``make eco2-check-floorplan``, ``make eco2-spare-check`` and the
       clock report on W1: 3 used flops judged as functional, 20 used
       spares each on the list, 483 ``csr_clk`` registers clocked. The
       sign-off run of 1.4.1 caught the three planted faults: a used flop
       with its scan pins tied, a spare used off the list, a used flop's
       clock left tied.
   * - D2
     - No ``csr_clk`` chain holds one flop fewer than the longest, and
       each chain that gains a flop changes parity.
     - medium
     - Request flop into chain 15, core flops into two core chains of 983,
       chain list and integration table rewritten.
     - the connections write the chain list (chains 12, 13 and 15, the
       only core chains of 983 in 10 to 14 being 12 and 13); ``make
       eco2-scan-check`` shifts all 16 chains of W1, and *Occlusion Blender
       Integration* gives the chains' lengths and parities before and
       after.
   * - D3
     - Routing a few nets on the full database moves other wires and the
       clock trunks.
     - high
     - Route the changed nets in a scratch session with every other net
       held, splice them in, and time every end.
     - ``make eco2-route``: 46 nets routed with 0 DRC and 0 antenna
       violations, every other net byte for byte as in K5. ``make
       eco2-timing`` times every end at SS and FF; the two tapped leaves
       move their other sinks by up to 4.4 ps, and one untouched FF hold
       end moves from +5.17 to +3.51 ps in the flow's timing, through a
       new scan leg's coupling onto a clock trunk (*ECO 2*, section
       Timing). Sign-off of
       W1: setup +12.45 ps, hold +2.92 ps at FF (K5 +12.33 and +2.94), M8,
       M9 and the grid unchanged.
   * - D4
     - A stripe end in the core cycle before a clearing write is never
       seen.
     - low
     - State the case in *Occlusion Blender Interface*, section Where
       requests meet.
     - the interface states it, and the bench's test of a stripe end at
       each core cycle around the clearing write checks it on the patched
       RTL (16 of 16 bench items passed).
   * - D5
     - The request net stays 3 bits wide at the top level, so a write of
       0x10 clears nothing.
     - medium
     - Widen the net, the port and the pulse in the RTL patch.
     - ``eco/eco2_rtl.patch`` widens all three; the bench's clear tests
       fail on 1.4's RTL and pass on the patched RTL, and the sign-off
       run's gate-level simulation passes them on W1's final netlist.
   * - D6
     - The used spare gates are ``dont_touch``, so the ECO cannot
       reconnect them.
     - low
     - Clear ``dont_touch`` on the spares reconnected and set it again.
     - ``make eco2-connect`` does so for the spares and their tie nets,
       and ``make eco2`` carries the marks into W1's database.
   * - T1
     - A core reset while one input's first beat of a stripe waits in its
       skid buffer for the other's loses that beat alone. That input then
       discards the rest of its stripe, and every later stripe blends the
       camera beats of one stripe with the rendered beats of another.
     - high
     - Between stripes a first beat waits at its port until both inputs
       present one, and both are accepted at one edge, so a core reset
       loses the first beats of a stripe on both inputs or on neither.
     - bench run core_reset: the failing case and a sweep of 76 reset
       points, camera or rendered first, idle or draining. Both fail on
       1.4.1's RTL and pass on 1.5's.
   * - T2
     - A register-file reset one core cycle before a stripe ends starts
       the next stripe with a settings copy that mixes old and reset
       values, here GEOMETRY at its reset value, so the stripe takes
       656,384 pairs.
     - high
     - The copy does not load in the cycle in which a stripe starts, so a
       stripe runs with exactly the copy from which its start was
       decided.
     - bench run csr_reset: the failing case and a sweep of 42 points
       back to back and from idle. Both fail on 1.4.1's RTL and pass on
       1.5's.
   * - V1
     - The text of 1.5 let a stripe that follows another back to back
       start on the copy of the stripe before, so a CTRL.enable clear or a
       register-file reset during a stripe would not act at its end.
     - high
     - State the rule in edges: the copy loads at the edge after every
       cycle with no stripe in progress and none starting, and a stripe
       starts only once the copy has loaded after the previous one.
     - *Occlusion Blender Specification*, section Stream join and stripe
       control; bench runs stripes (CTRL.enable cleared in a stripe) and
       csr_reset (the sweep back to back).
   * - V2
     - The text let an input accept a beat between stripes into a full
       skid buffer, and did not say that discards wait for ``enable``.
     - medium
     - Accept only while the buffer has room, join first beats only when
       both buffers have room, and give the join edge as the earliest.
     - *Occlusion Blender Interface*, section Handshakes.
   * - V3
     - "Both ``tready`` rise for one cycle" would cost one cycle of each
       stripe and a throughput below 1.0.
     - low
     - From the edge that accepts the first beats each input follows the
       rule inside a stripe.
     - the Interface's section Handshakes; bench run workload measures
       1.000 on 1.5's RTL.
   * - V4
     - The procedure to realign after a lost beat (stop both streams,
       reset the core, restart) fails once a first beat can wait at a
       port, because a source may not withdraw a presented beat.
     - medium
     - Reset both sources with the core.
     - *Occlusion Blender Interface*, section Where requests meet; the
       bench's reset sub-runs drop ``tvalid`` only while the core is in
       reset.
   * - V5
     - The macro rows were compared with the first-estimate core (126 um
       and a 57 um band) rather than the frozen one.
     - low
     - Recompute from the frozen core: 131.2 um and about 62 um.
     - *Occlusion Blender Specification*, section Sizes and margins.

Three smaller points were taken into the plan with the findings. The cell
area estimate rose from 0.12 to about 0.14 um2 an instance, the skew
target for registers on port paths was set at 30 ps, and the reset timing
is stated for the domain's internal reset.
