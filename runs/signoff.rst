========================
First whole sign-off run
========================

The first whole run of ``signoff run signoff/occlusion_blender.toml`` read the routed block of run R2
(RTL at commit 2c4dfbb) in both modes (``func`` and ``shift``) at the slow, typical and fast corners.
It took about 17 minutes and ended in SIGNOFF FAIL on two checks:

::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input":
         csr_araddr[0], csr_araddr[1], csr_arprot[0], csr_arprot[1], csr_arprot[2] and 9 more
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for occlusion_blender: run once with --record

Every other check passed: bench, gatesim (24 of 24), coverage (100% of lines and branches), mutants
(with five survivors), equiv, rtl, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, slack (36 of 36), clocks, electrical, sdc, constrained, exceptions and goals.

The unread inputs are address bits 1 and 0 and the ``prot`` bits of both AXI4-Lite address channels,
which the interface ignores, and write data bits 31 to 28, which no register field reaches. They were
listed under ``[[allow]]`` with those reasons, and the structure check then passed. The five surviving
mutants each got a sharper test in the bench (see the commit that lists them), after which the
mutant check caught 30 of 30 and 20 of 20.

==========================  ============  ==========================================
Figure                      Value         Note
==========================  ============  ==========================================
Setup slack, SS             +22.9 ps      func mode; shift +6.66 ns
Hold slack, FF              +5.75 ps      worst of all corners and modes
Port-register clock skew    27.9 ps       limit 30 ps (5% of the period is 35 ps)
Clock latency, clk / csr    250 / 253 ps  SS, mean arrival at the registers
Clock slew                  24.2 ps       limit 60 ps
Static IR drop              1.06%         7.4 mV, limit 3%; macros at 1.5 mW each
Power, workload             126.7 mW      of which macros 70.9 mW, an estimate
DRC                         0             65,982 markers of rules that stock blocks also break
Router violations           0
Utilisation                 65.5%         cells, taps and macros over the core
==========================  ============  ==========================================

Paths that touch the SRAM macros, and the power and IR drop, rest on the macros' typical-only views and
the assumed 1.5 mW a macro, so they are estimates. The hold margin at the fast corner is small
(5.75 ps); the flow repairs to a 10 ps margin on its own timing, which reads about 2 ps better than
sign-off's extraction.

A second whole run on the same routed block, with the inputs listed and the sharper bench, ended in
SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels and faults not applicable) and wrote
its figures to ``runs/signoff.csv`` with ``--record``. Its figures equal the first run's above.

::

   PASS  structure    7 of 7 items passed
         note: unread inputs that are listed: 14
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS occlusion_blender: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on that block pass, except one gcell edge of global-route overflow, which is
listed in ``signoff/pending`` (``global_route.rst``). The clock report first failed on register pairs
across the two clocks (21.9 ps against 20 ps) and now holds the plan's figure, the difference of the
insertion delays at those registers (6.0 ps), as ``clock_tree.rst`` explains.
