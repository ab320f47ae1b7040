=============================
SURCOAT-TDI integration notes
=============================

SURCOAT-TDI is delivered as the hardened top ``surcoat_tdi``, which contains
four placed copies of the hardened partition ``tdi_slice``. These notes say what
chip integration must provide and what it receives. The rules and figures they
rely on are given in *SURCOAT-TDI design specification* and *SURCOAT-TDI ports
and registers*, and we cite them by section rather than repeat them.

Clocks and resets
=================

The chip provides ``clk`` at 105 MHz, ``ring_clk`` at 25 MHz and ``tap_tck`` at
20 MHz, each asynchronous to the others. In scan shift ``clk`` runs at 25 MHz,
and with ``test_mode`` high it also clocks the ring node. TCK may be stopped at
any time, also during a march.

The three resets ``rst_n``, ``ring_rst_n`` and ``tap_trst_n`` are active low and
asynchronous. Each must be held for its minimum length with its own clock
running (design specification, section Resets), and they may be asserted alone,
together or in any order. ``scan_en`` and ``test_mode`` are held low in
functional use.

ADC buses and row control
=========================

The column ADC circuits abut the north edge, and each ADC bus enters over its
own partition in column order (design specification, section Floorplan). The
block gives the ADC side 3.8 ns of the period for its inputs and drives
``adc<p>_ready`` from a register with 4.8 ns left outside (design specification,
section Port budgets). The ADCs must not be reset with ``rst_n``, and they must
keep the request-to-data and gap limits of ports and registers, section ADC
buses, because the block's recovery from a core reset depends on them.

``row_sync`` comes from the imager's line timing once per line period. Pulses
closer than the line period of the throughput budget (design specification,
section Throughput budget) can make periods overrun, which STATUS.OVERRUN
reports. The ADC sequencer takes the row requests on ``row_valid``,
``row_ready`` and ``row_index``.

Output
======

The serializer across the die takes the ``out_`` bus, with 4.8 ns outside in
both directions, at the south centre. It may hold ``out_ready`` low for any
time, which delays lines but never changes them.

Configuration ring
==================

The block is one node of the byte-wide configuration ring, placed at the west
edge. Its node number, packet format, status codes and the minimum spacing
between accesses are in ports and registers, section Configuration ring.
Software must keep that spacing and reads a register with two read packets. It
writes RUN_LINES and the four fractions before a START and checks
STATUS.START_REFUSED after it.

The ring pins are timed against the ``ring_clk`` pin in every mode, with half the
ring period outside. With ``test_mode`` high the ring node runs on ``clk``,
about 5 ns into the core tree at the slow corner, and each ring input passes a
delay line of about 5.6 ns (slow) or 2.3 ns (fast) before the node. The tester
may change the ring inputs at the ``ring_clk`` edge in every mode.

TAP
===

The TAP instruction list is in design specification, section TAP, and the data
register layouts in ports and registers, section TAP data registers. The TAP
has no boundary register and is not on the scan chains. ``tap_tdo`` changes just
after the rising edge of TCK instead of after the falling edge, so the tester
samples it on the rising edge with the block's clock-to-output delay as its
hold time. A burn-in march is one write of MBIST_CTRL followed by reads of
MBIST_STATUS until done is set and busy is clear.

Scan chains
===========

There are 24 chains, chain k from ``scan_in[k]`` to ``scan_out[k]``, one per
tester channel. Shift runs at 25 MHz on ``clk`` with ``scan_en`` and
``test_mode`` high, and capture at 105 MHz with ``scan_en`` low and
``test_mode`` high. The scan ports sit on the south edge under the partitions
whose segments they feed. Chain lengths, the lockup latches and the registers
left out are given in design specification, section Scan chains.

During shift ``rst_n``, ``ring_rst_n`` and ``tap_trst_n`` must be held high
together with ``scan_en`` and ``test_mode``, as the project's scan shift
simulation does. In ``test_mode`` the reset synchronizers pass their pins
through, so a low reset pin would clear the registers under shift.

The flow writes one chain file per level, ``tdi_slice.chains`` from the
partition's stitched database and ``surcoat_tdi.chains`` from the top's final
database, since the top's patch stage may move the first register of a chain
(design specification, section Scan chains). The first line is a comment that
says the file is generated and from which database. Then each chain
follows in index order:

- ``chain N in scan_in[N] out scan_out[N] length L``, where L counts the scan
  registers of the chain and leaves out its lockup latches
- one line per cell in shift order, from the scan input to the scan output,
  ``scan CELL`` for a scan register or ``lockup CELL`` for a lockup latch
- ``end``

A cell inside a partition is written with the instance name first, as
``u_sliceP/CELL``, and the top's own cells by their hierarchical names. The
start of chain 0 of the top, for example, reads:

.. code-block:: text

   chain 0 in scan_in[0] out scan_out[0] length 823
     scan u_config_regs.u_req_sync.stage1$_DFF_PN0_
     scan u_config_regs.u_req_sync.q$_DFF_PN0_

Further on, the same chain passes the latch before the ``ring_clk`` registers,
those registers, and the latch before the partition:

.. code-block:: text

     lockup scan_lockup_0_1
     scan u_ring_node.ring_out_valid$_DFF_PN0_
     ...
     lockup scan_lockup_0
     scan u_slice0/g_bank[2].u_datapath.capture[19]$_DFF_P_

Power
=====

Supply enters at six taps per rail on TopMetal2, three on the north edge and
three on the south, each a 10 x 8 um TopMetal2 pin at the end of a channel between
partitions. The block routes signals up to TopMetal1 and uses TopMetal2 for its
own grid, which covers about 80% of the die, so the chip's grid must meet the
taps at the die edge and not cross the block in TopMetal2. Each tap must be fed
with its share of the current, about 36 mA at the march's power. The IR-drop
budget and the power estimate are in design specification, section IR drop.

Hand-off views
==============

The hand-off holds these views of both ``tdi_slice`` and ``surcoat_tdi``, built
by the Makefile from a clean checkout (``make signoff`` builds them all). Paths
are under ``build/``, which is not committed.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - view
     - ``tdi_slice``
     - ``surcoat_tdi``
   * - GDS
     - ``flow/tdi_slice/6_final.gds``
     - ``flow/surcoat_tdi/6_final.gds``, with the four partitions' GDS merged
   * - LEF abstract
     - ``flow/tdi_slice/routed/tdi_slice.lef``
     - ``flow/surcoat_tdi/views/surcoat_tdi.lef``
   * - Liberty, slow, typical and fast
     - ``flow/tdi_slice/routed/tdi_slice_<corner>.lib``
     - ``flow/surcoat_tdi/views/surcoat_tdi_<corner>.lib``
   * - Verilog netlist, with scan and clock tree
     - ``flow/tdi_slice/6_final.v``
     - ``flow/surcoat_tdi/6_final.v``, the partitions as instances of
       ``tdi_slice``
   * - SPEF, slow and fast
     - ``flow/tdi_slice/6_final_<corner>.spef``
     - ``flow/surcoat_tdi/6_final_<corner>.spef``
   * - SDC of the modes ``func``, ``shift``, ``capture`` and ``mbist``
     - ``sdc/tdi_slice/<mode>.sdc`` (committed)
     - ``sdc/surcoat_tdi/<mode>.sdc`` (committed)
   * - scan chains
     - ``scan/tdi_slice/tdi_slice.chains``
     - ``scan/surcoat_tdi/surcoat_tdi.chains``

Each Liberty view is written in an OpenROAD session that holds its corner alone,
and without the driving cell on the clock inputs, so that its arcs carry neither
another corner's delays nor the clock driver. The SPEF uses the kit's nominal
extraction rules with the capacitance scaled by 1.12 at the slow corner and 0.88
at the fast one, as sign-off does. Sign-off extracts its own parasitics and
writes its own final netlist, under ``build/signoff/<level>/``.
