=============================================
032 Full run stopped at the gain's edge flags
=============================================

Run 032 is ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` from an empty build in a clone of commit e2c57b3, the
first full run of the RTL changes after the freeze (stream port registers, IRC normalization by RES_GAIN with the
gain registered before its addition, the column's exponent copies) with the tree of 4febc25 and the scan order
along the leaves. Two analysis-only jobs and a tree trial at 2 threads (run 033) shared the machine, pinned to
other cores. The run was stopped by hand during global routing, because one path held every worst-endpoint repair.

Stages
======

The stage times and results are given below against run 031, which took the same RTL without 1bf8946 to global
route at 4 and 5 threads.

=================== ==================== =================================== ===================================
Stage               Time (run 032)       Run 031                             Run 032
=================== ==================== =================================== ===================================
Synthesis           3 min                151,210 cells, 20,643 flops         150,914 cells, 20,661 flops
Floorplan to taps   1 min
Placement           5 min
Placement repair    55 min               -18.5 ps, TNS -2,629 ps             -146.1 ps, TNS -61,326 ps
Clock tree          20 min               -34.9 ps                            -203.5 ps, TNS -99,347 ps, 6,247
                                                                             hold buffers
Global route        stopped after 8 min
=================== ==================== =================================== ===================================

Cause
=====

The repair at placement ran its pass over every endpoint to 1,200 iterations and -177.8 ps, and its second pass,
which follows the worst endpoint, stopped after 240 iterations on ``u_cov_accum.gain_first``. The tree stage's
setup repair, which also follows the worst endpoint, stopped on the same flop and left it at -203.5 ps. The next
worst endpoints were 45 ps better, on the multiplier products of every unit (-101.0 ps and up), which run 031's
second pass had taken to -18.5 ps.

.. code-block:: text

     7    6.0   27.0   46.3   46.3 v u_cov_accum.tail_final$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     2   16.9   28.8   35.6   81.9 v _154269_/Y (OR2x6_ASAP7_75t_SL)
    ...  (credit, read request and grant, 19 cells and 5 wire buffers)
     1   16.0   78.6  147.3  996.3 v _275267_/Y (AND5x2_ASAP7_75t_SL)
     1   18.6   20.2   57.7 1054.0 v wire90/Y (BUFx12f_ASAP7_75t_SL)
     1    0.6   14.1   56.2 1110.2 v _275268_/Y (AO21x1_ASAP7_75t_SL)
                14.1    0.0 1110.2 v u_cov_accum.gain_first$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                            -146.1   slack (VIOLATED)

Commit 1bf8946 loaded the edge flags ``gain_first`` and ``gain_last`` at ``gain_start``, which is the head's start
or its granted read for the final symbol, behind the PRB queue's credit and the covariance port's grant. Commit
b8123ab lets the flags follow the head's PRB while the gain is idle and hold while it is busy. The flop then takes
the same value in the same cycle, because the design's own check asserts that no start comes while the gain is
busy. The bench passed all 17 items on b8123ab with the workload at 71.94 cycles per PRB, as before, and the
cov_accum unit bench passed.

Not run
=======

Global routing was stopped, so nothing was routed, extracted or signed off, and no stage after the tree ran.
Run 034 repeats the full run on b8123ab.
