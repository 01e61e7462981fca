Power of the placed hht_stage
=============================

The top's IR-drop check takes each partition as a macro power. It was read
from the placed partition with ``make stage-power`` on
``3_6_place_repair_timing.odb``, at the typical corner with the functional
constraints at 943 ps, estimated parasitics and OpenROAD's default
switching activity::

    Group                  Internal  Switching    Leakage      Total
    Sequential           7.7582e-03 2.5089e-03 1.4233e-05 1.0281e-02  13.6%
    Combinational        8.4697e-03 9.4260e-03 2.0558e-05 1.7916e-02  23.7%
    Clock                1.0527e-04 6.6920e-04 2.4561e-07 7.7472e-04   1.0%
    Macro                4.5751e-02 0.0000e+00 1.0312e-03 4.6783e-02  61.8%
    Total                6.2085e-02 1.2604e-02 1.0662e-03 7.5755e-02 100.0%

Logic and clock come to 29.0 mW. The SRAMs are counted at 2 mW each, as the
specification takes them, so ``signoff/hht.toml`` carries 29.0 + 16 =
45.0 mW for ``hht_stage``. The kit's SRAM view gives 5.8 mW a macro at the
default activity, which is above the specification's 2 mW.

The clock is ideal, so the clock tree's own power is not in the figure, and
the activity is not yet the bench's workload.
