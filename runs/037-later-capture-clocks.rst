=============================================
037 Later capture clocks in the swap stage
=============================================

Run 035 left 13 endpoints below zero setup at SS after the threshold-voltage swap, and every cell on their paths
was already SLVT. Two of them (``frame[293]`` and ``frame[141]`` of solver lane 0) hang on one clock leaf whose
flops launch with 136.7 ps to spare, so a later clock at that leaf gives them time that no other path needs. Run
037 adds that step to the swap stage and tries it on run 035's ``9_eco.odb``, outside make, at 2 threads.

Step
====

After the threshold-voltage and slew swaps, the choosing session reads the failing endpoints (at most 50) and,
for the clock leaf buffer that drives each capture flop, tries the next slower flavour of the same cell
(``BUFx*_SL`` to ``_L`` to ``_R``). Pins and wires stay as they are, as for every other swap. A leaf swap is kept
only if all of these hold:

* the endpoint gains more than 0.5 ps, the worst setup is not worse and the total improves by more than 0.5 ps
* functional hold stays at or above the lower of its value before and 10 ps
* the leaf's slew at SS stays within 40 ps
* every register on the leaf keeps 5 ps of shift-mode hold beyond the delay that the swap adds

The last figure comes from a session of its own in shift mode (``constraints/shift.sdc``), with ``scan_en`` left
free so that the clock gates pass the clock. It writes the least hold slack of each register over its inputs
other than the clock and the scan enable. A register with no figure stops the step (``FLW-71``), and so does a
missing file (``FLW-72``). The step runs up to three rounds.

Result
======

The trial's logs were lost when the machine was replaced, so no tool lines can be quoted. The figures noted from
its report at the time are given below, against the routed database before the swap stage.

=========================== ============== =============== ====================
Figure                      Routed          Data swaps only  With later clocks
=========================== ============== =============== ====================
Setup WNS at SS             -13.6 ps        -13.6 ps         -2.9 ps
Setup TNS at SS             -436.1 ps       -75.2 ps         -12.1 ps
Hold at SS / FF             27.1 / 7.4 ps                    27.1 / 7.4 ps
Cells swapped                               79               85
Clock leaves made later                                      7
=========================== ============== =============== ====================

The solver leaf ``clkbuf_4_0__f_u_solver.g_lane[0].u_lane.clk_west_0_0`` went from SL to R (about 14 ps), and
five ingest leaves (75, 72, 1, 76 and 14) one step each (about 6 ps each). The shift-mode session gave figures
for all 20,742 registers, the least of them 7.4 ps. The stage took about 14 minutes at 2 threads.

Open points
===========

The shift-mode figures are taken with ``scan_en`` free, which is not the case analysis that sign-off applies.
The delay that a leaf swap adds is read as the gain at the failing endpoint. Sign-off of the trial's database was
being prepared when the machine was replaced, and it was not run. The first sign-off of the step is therefore
the full run of commit 8d8a472 (run 038).

A full run of commit cc42186, without the step, had been started on the same machine and was ended by the
restart in placement repair. It gave no result.
