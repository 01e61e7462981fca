Power of the placed hht_stage
=============================

The top's IR-drop check takes each partition as a macro power. It was read
from the placed partition with ``make stage-power`` on
``3_place.odb`` (``make all`` on a clean clone of commit fb9f6bc), at the typical corner with the functional
constraints at 943 ps, estimated parasitics and OpenROAD's default
switching activity::

    Group                  Internal  Switching    Leakage      Total
    Sequential           7.7581e-03 2.5087e-03 1.4233e-05 1.0281e-02  13.6%
    Combinational        8.3399e-03 9.3514e-03 1.9932e-05 1.7711e-02  23.4%
    Clock                1.0528e-04 6.6920e-04 2.4561e-07 7.7473e-04   1.0%
    Macro                4.5751e-02 0.0000e+00 1.0312e-03 4.6783e-02  61.9%
    Total                6.1955e-02 1.2529e-02 1.0656e-03 7.5550e-02 100.0%

Logic and clock come to 28.8 mW. The SRAMs are counted at 2 mW each, as the
specification takes them, so ``signoff/hht.toml`` carries 28.8 + 16 =
44.8 mW for ``hht_stage``. The kit's SRAM view gives 5.8 mW a macro at the
default activity, which is above the specification's 2 mW.

The clock is ideal, so the clock tree's own power is not in the figure, and
the activity is not yet the bench's workload.
