================================
Planted faults in the own checks
================================

The own checks of the occlusion blender are each shown to fail on a bad input by the faults check of
the sign-off command. Every ``[[fault]]`` entry at the end of ``signoff/occlusion_blender.toml`` is planted in a copy
of the project and its build, and the faults check passes only when the check passes on the clean copy,
fails on the planted one and prints the expected line. A fault in a source file is a patch under
``tests/faults``. A fault in a built file is a short script under ``tests/faults`` that damages the copy's
file before the check runs.

The scripts read the path of the file to damage from the check's own make command (``make -n``), so
they follow the Makefile when the results move to another flow variant. Only the ``needs`` paths of the
entries must then be changed. Each script writes a new file and moves it over the old one, because an
edit in place would reach through a hard link into the build that the copy was taken from. You can
plant a fault by hand on a private copy by giving the file as the script's only argument, for example
``python3 tests/faults/flip_macro.py build/scratch/3_place.def``.

Faults
======

============================  ===============  =====================================================================
Fault                         Check            Planted
============================  ===============  =====================================================================
macro_turned_r180             check-floorplan  The R0 macro of line buffer row 1 is turned R180 in the placed DEF.
output_pin_on_west_edge       check-floorplan  ``out_tdata[0]`` is moved from the east to the west die edge in the
                                               placed DEF.
router_violations             flow-check       The detailed router's metrics end with 100 violations.
buffers_swapped_to_slvt       check-static     Every LVT buffer and inverter (19,840 cells) is swapped to SLVT in
                                               the final DEF.
sram_macro_lost               check-static     The ``fakeram7_256x32`` of line buffer row 4 is removed from the
                                               final DEF with its connections.
hold_buffer_on_clock_pin      check-static     An ``HB4xp67`` hold buffer is put between the clock leaf and the
                                               clock pin of a camera skid register in the final netlist.
flop_missing_from_chain_list  scan-check       The middle flop of chain 7 is left out of the scan chain list.
lane_clock_gates_open         power-check      The test enable of the 32 lane stage clock gates is tied high in the
                                               final netlist. Planted at a release only.
bresp_reset                   xcheck           ``csr_bresp`` loses its reset value.
mean_reciprocal               arith-check      The class-mean reciprocal for a count of 13 is rounded down
                                               (10,082 instead of 10,083).
weight_rounding               model-check      The model truncates the tap weight instead of rounding it.
stale_cases                   cases-check      The generator gives the workload case a depth bias of 48, and the
                                               committed cases are not written again.
============================  ===============  =====================================================================

The line that each check printed on its fault:

::

   FAIL macro linebuf row 1 fakeram7_256x32: orientation S is neither R0 nor MY
   FAIL pin sides: out_tdata[0] on the west edge
   check_flow: FAIL 100 router violations and flow_router_drc is not pending
   check_vt_share: FAIL SLVT share 46.2% (limit 32%)
   check_instances: FAIL SRAM macros 8 fakeram_256x64 (expected 8), 4 fakeram7_256x32 (expected 5)
   clock_report: slow: port register u_cam_skid.entry[0][0]$_DFFE_PP_ is +81.5 ps from the clk mean (limit 30)
   FAIL: chain 7: netlist order leaves the recorded order at flop 492 (984 flops in the netlist, 983 recorded)
   FAIL: idle standard-cell power is 49.85% of busy, above 14%
   xcheck: 25 unknown output samples
   class means: FAIL (25 counts x 6376 sums, 745 mismatches)
   FAIL weight rounds to 1: got 0, expected 1
    tests/cases/workload/cam.hex | 1744 +++++++++++++++++++++---------------------

The figures of the layout checks on the clean build of run R2 and with each fault:

=====================================  ===============  ===============
Figure                                 Clean            Fault
=====================================  ===============  ===============
SLVT share of logic cells              23.0%            46.2%
``fakeram7_256x32`` in the final DEF   5                4
Worst clk port register at SS          +27.6 ps         +81.5 ps
Chain 7, recorded and measured         984 / 984        983 / 984
Router violations                      0                100
Idle share of busy cell power          9.08%            49.85%
=====================================  ===============  ===============

Runs
====

``signoff run signoff/occlusion_blender.toml --only faults`` passed 11 of 11 faults in 167 s, on the
base variant's results of run R2:

::

   PASS  faults       11 of 11 items passed, 167 s
           note: 1 faults are planted only at a release

The power check takes about 4 minutes (three workload runs on the netlist and the power report), so it
is planted only at a release. The sign-off command refuses ``--release`` together with ``--only``, so
this entry was not run by it. Its build script and ``make power-check`` were run instead on a private
copy of the project and the build. The check passed clean (9.08%, 241 s) and failed with the fault
(49.85%, 226 s), with the workload still passing on the netlist.

Release 1.4
===========

``signoff/occlusion_blender_spare.toml`` plants five faults in the own checks of release 1.4, run by the
whole sign-off run on K5 (5 of 5 passed in 176 s, *Whole sign-off runs*, section Release 1.4, run K5):

============================  =====================  ===============================================================
Fault                         Check                  Planted
============================  =====================  ===============================================================
spare_pin_moved               spare-dropin-check     ``out_tvalid`` moves in the committed LEF of 1.4.
spare_input_moved             spare-spare-check      ``spare_0_nand2_0`` A moves from its tie net onto a functional
                                                     net in the placed DEF.
spare_island_removed          spare-spare-check      Island 96 is removed from the placed DEF, which leaves a point
                                                     18.6 um from any island.
spare_flop_clock_tied         spare-check-floorplan  The first functional scan flop's clock moves onto a TIELO
                                                     output in the placed DEF.
spare_netlist_clock_tied      spare-check-static     The same in the routed netlist, which the clock report reads.
============================  =====================  ===============================================================

The lines that the checks print on them:

::

   check_dropin: FAIL: pin out_tvalid has other shapes or layers
   FAIL spare inputs: spare_0_nand2_0 A on _016085_
   FAIL spare distance: 18.58 um ...
   FAIL flop clocks: sources None
   clock_report: slow: 1 clock pins without a propagated rising clock, first register core_reset_early$_DFF_P_

The last two show that the floorplan check and the clock report, which leave out the 276 spare flops
with their clocks tied low, still fail on a functional flop with its clock tied low.

Bench faults
============

Two more entries plant faults in the bench's own new abilities and name the sign-off bench check
(``fails = "bench"``) rather than an own check. ``bench_output_cycle.patch`` sets the design
description's bench define ``OCCLUSION_BLENDER_OUTPUT_CYCLE`` to 22 on the 21-cycle RTL, and the
backpressure run fails with ``first output beat 0 of stripe 0 valid in cycle 21 after its input,
expected in cycle 22``. ``bench_extra_case.patch`` has the bubbles run play ``+extra_case`` of a copy of
case ``random_c`` that ``tests/faults/case_byte.py`` writes with byte 2 of output beat 3 changed, and the
run fails with ``MISMATCH output beat 3 (stripe 0)``. ``--only faults`` on a configuration that holds
only these two entries passed both in 101 s (``bench.rst``, section Output cycle and extra case
folders).

Not covered
===========

Every own check has an entry. The equivalence check (``make equiv``) has none, because it has a mutation
option of its own (``EQUIV_MUTATE``) and a run may take up to 10 minutes.

The damage scripts find their targets by name (the line buffer macros, ``out_tdata[0]``, the camera skid
registers, the lane stage clock gates and chain 7). If a later netlist renames them, the script stops
with a ``fault:`` message and a non-zero exit instead of leaving the file as it was.
