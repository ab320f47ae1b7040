The top's ECO in two sessions
=============================

Run 24's ECO repaired the extracted top to +0.015 ns of setup, but the new nets of the repair
had no parasitics and timed as ideal wires, so the routed top came back at -1.450 ns
(``r13_partition_closed.rst``). OpenROAD's estimate cannot replace parasitics read from SPEF
in one session (EST-0104, inconsistent parasitics state), and in a fresh session the
placement estimate stopped the resizer the same way on a level that keeps its routing
guides. The ECO now writes the level after its repair on the extracted wires and hands it to
a second session (``flow/scripts/surcoat_tdi/eco_route.tcl``, run 28), which destroys the
wires, routes the level globally, repairs slew, load and setup again on the global route's
estimate, and routes it in detail. The antenna diodes must come off their nets before the
estimate, or the resizer stops with EST-0104 too.

.. code-block:: text

   Repaired, before routing: slow setup worst 0.015 ns                        (first session, extracted wires)
   Global route estimate after the first repair: slow setup worst -0.715 ns   (second session)
   Repaired on the global route's estimate: slow setup worst 0.123 ns
   Global route after the second repair: slow setup worst -0.435 ns           (diodes back on their nets)
   Final: slow setup worst -1.337 ns, total negative -76.597 ns
   Final: fast hold worst -0.040 ns, total negative -0.104 ns

The second session's hold repair is left out: on the global route's estimate, with the
diodes off, the gated clocks of the intake entries read up to 0.69 ns of hold misses at the
fast corner that the extracted level did not have, and the repair could not settle them.
Its antenna repair keeps a margin of 20% and runs up to three rounds; 98 nets broke the
rule after the detailed route and none after the first round.

=======================  ===================  ===================
flow's final report      run 24               run 28
=======================  ===================  ===================
setup, slow corner       -1.450 ns            -1.337 ns
setup TNS                -13.565 ns           -76.597 ns
hold, fast corner        -0.085 ns            -0.040 ns
antenna nets             1                    0
=======================  ===================  ===================

The second repair did not close setup. It repaired with the diodes off their nets, whose
load then cost 0.56 ns at the global route, and detailed routing cost another 0.9 ns. The
worst paths are the ones that placement already showed (``r03_placed_timing.rst``): one
queue-head register in ``u_interp_control`` selects the source of all four band
interpolators and the enables of their clock gates across the die:

.. code-block:: text

   0.447    5.373 ^ u_interp_control.head_slot$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   1.378    6.901 ^ wire6387/X (sg13g2_buf_2)
   1.422    8.323 ^ fanout2115/X (sg13g2_buf_16)
   ...
  -1.337   slack (VIOLATED)   to u_interp2.current[30]

A copy of that register beside each interpolator would take the long select out of the
cycle; that is an RTL change, not made in this run.

**Sign-off of run 28 (run 29).** ``signoff run signoff/surcoat_tdi.toml`` on 10 cores,
stopped in DRC:

=============  =============================================================================
result         checks
=============  =============================================================================
pass           lock, design, size, structure, bench (17 of 17), crossings, placement,
               coverage, gatesim (24 of 24), power, grid, parasitics, corners, constrained,
               exceptions, sdc, macros, routing, mutants, antenna (but for the stale pending
               row, now removed), LVS
open           slack (setup -1.337 ns, 134 endpoints; hold -0.045 ns, 13 endpoints),
               electrical (155 slew and 40 capacitance misses), clocks (159 ps of clock slew
               on one pin, 0.554 ns of port skew on one register), equiv and rtl (``tool:``)
fail           IR: 5.45% on VDD and 5.58% on VSS against 1.2%
not finished   DRC, and levels, goals, faults and record after it
=============  =============================================================================

The IR drop was 1.12% and 1.10% on run 24's layout (run 26). The supply nets of run 28 have
the same 15,822 shapes and 13,553 vias on VDD as the routed database before either ECO, and
every cell's supply pins are connected, so the ECO did not touch the grid. The difference is
in the load. Run 26 ran before the partition was signed off and counted each partition with
its Liberty view's power; run 29 counts each with the 64.69 mW of the partition's own
sign-off run:

.. code-block:: text

   run 26: note: the power of tdi_slice is only what Liberty and power.macro_mw state, if anything
   run 29: note: each tdi_slice counts with the 64.69 mW of its own run

With about 259 mW drawn at the four partitions, the top's grid, fed at six taps a rail,
drops 65 to 67 mV at the partitions at the ends of the die (x 949 um and 6,716 um, about a
millimetre from the nearest taps). The earlier passes of the top's IR (runs 21 and 26) did
not carry the partitions' own power; the top's grid must be made stronger toward the ends. The top's LVS passed once the
partition's sign-off had passed (run 25): its row left ``signoff/pending``.
