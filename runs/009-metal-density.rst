Metal density
=============

Sign-off's DRC leaves out the kit's density rules. They were run once on the base revision's GDS (commit
7dcd67a, the layout of run G) with the kit's own deck, ``run_drc.py --density_only``, which took 11 minutes:

.. code-block:: text

   Metal1     Density % = 30.76%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 14.58%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 19.69%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 19.31%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 13.44%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  5.69%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'M4Fil.h', 'M2.j', 'M4.j', 'M2Fil.h', 'M3.j', 'M1.j', 'M3Fil.h', 'M5Fil.h', 'TM1.c',
   'TM2.c', 'M5.j'}

Activ (35.8%) and GatPoly (21.3%) meet their minima. Every metal from Metal1 to TopMetal1 is below its
minimum, because the layout has no metal fill. TopMetal2 belongs to the chip. The block needs fill on Metal1 to
TopMetal1 before a release, or the chip's fill must cover its outline. Neither is done, and the check is not in
CI or in ``make signoff``.
