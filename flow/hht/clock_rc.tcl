# Clock wire estimate of the top's tree

# The platform's single clock value (51 ohm/um) and M5's values for both
# directions (19.3 ohm/um, 0.172 fF/um) both disagree with the routed tree.
# The clean rebuild's routed clock nets longer than 20 um (20 nets, fitted by
# least squares on their extracted resistance and capacitance against their
# routed length by direction) lie horizontally on M6 at 14.7 ohm/um and
# 0.159 fF/um and vertically on M5 at 22.7 ohm/um (vias included) and
# 0.090 fF/um. On M5's values the routed leaves arrived 5 to 48 ps before the
# estimate, by strip; on these, from 8.9 ps before to 12.2 ps after it
# (runs/top_clock_4.rst). Units: kohm/um and fF/um.
set_wire_rc -clock -h_resistance 0.0147 -h_capacitance 0.159 -v_resistance 0.0227 -v_capacitance 0.090

# The trunk's spine, on M6 with twice the spacing, reads 15.0 ohm/um and
# 0.121 fF/um (its five nets): the extraction gives its wider wire the
# resistance of a minimum one, and the spacing takes a quarter of the
# capacitance off. clock.tcl balances the trunk on these.
namespace eval hht_trunk {}
proc hht_trunk::wire_rc {} {
  set_wire_rc -clock -h_resistance 0.0150 -h_capacitance 0.121 -v_resistance 0.0227 -v_capacitance 0.090
}
