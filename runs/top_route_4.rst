hht, fourth pass: routing with strip feeds and detours
======================================================

The fourth pass routes the top with the strip feeds and the detours around
the partition row (runs/top_clock_3.rst).

Global routing stop on the aging top: GRT-0228
----------------------------------------------

The aging top's first global route of this flow stopped::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (534, 411) usage=65448 limit=3300

A usage of 65,448 on a 16-bit count is an edge whose usage fell below zero.
The gcell grid (570 nm) puts edge (534, 411) at x = 304.9 um, y = 234.3 to
234.8 um, in the north strip above partition 4, where the trunk's spine net
to partition 5 (``stage_clock_spine_3_net``, with the trunk's rule) crosses
the register block's clock nets that the tree builder had given its own
rule (``CTS_NDR_23`` and ``CTS_NDR_25``, double spacing).

Probes of the global route alone on the aging clock tree database (pin
access and ``global_route`` as the flow calls them; the probe scripts were
not kept):

.. list-table::
   :header-rows: 1

   * - Rules taken off before global routing
     - Result
   * - none
     - GRT-0228 at (534, 411)
   * - the trunk's rule on its 6 branch nets
     - GRT-0228 at (534, 411), usage 65,449
   * - the trunk's rule on all 21 trunk nets
     - routed
   * - the trunk's rule on the root net alone, on the spine nets, on spine 3
       alone, or on the pad nets
     - each past the first routing pass, where the probes were stopped
   * - the trunk's rule kept; the builder's rule on its 68 nets
     - routed
   * - the trunk's rule with M6 at its minimum width
     - routed

The fault is in the global router's usage count where several nets with
rules meet in one gcell. The trunk's rule is the specification's (twice the
spacing and a wider wire), so the builder's own rule, which the
specification does not ask for, is left off: ``-apply_ndr none`` in the
top's ``CTS_ARGS``. The base top of this pass was routed before that change
and had not met the fault.
