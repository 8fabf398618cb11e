=============================================
002 Synthesis without resource sharing
=============================================

The same RTL as run 001 was synthesized with ``synth -noshare`` and two ABC
mapping rounds in place of five.

.. code-block:: text

   cells              192597
   logic_cells        192595
   flops               18420
   slvt_share            3.1 %
   Chip area for module '\pucch_demod': 32455.391040
   End of script. time: 445.66s
   Time spent: 68% 1x abc (324 sec), ...

The table compares the two runs.

=====================  ===========  ===========
Figure                 Run 001      Run 002
=====================  ===========  ===========
cells                  189,131      192,597
flops                  18,351       18,420
chip area (um2)        31,945       32,455
SLVT share             0.9 %        3.1 %
synthesis time         about 20 min 7.4 min
=====================  ===========  ===========

The netlist grows by 1.8% in cells and 1.6% in area, and synthesis takes
7.4 minutes, which leaves CI about 12 minutes for the rest. The flow now
synthesizes this way.

Not checked
===========

Setup of this netlist after placement and repair. The faster script is
taken for the CI time alone; its timing cost is still to be measured.
