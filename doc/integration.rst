=============================
SURCOAT-TDI integration notes
=============================

SURCOAT-TDI is delivered as the hardened top ``surcoat_tdi``, which contains
four placed copies of the hardened partition ``tdi_slice``. These notes say what
chip integration must provide and what it receives. The rules and figures they
rely on are given in *SURCOAT-TDI design specification* and *SURCOAT-TDI ports
and registers*, and we cite them by section rather than repeat them. Figures
from the layout are those of release 1.1, the top of run 100 and the partition
of run 99, where no other run is named.


Release 1.2
===========

Release 1.2 is release 1.1's top with one functional ECO, and the partition is
release 1.1's. Software and the tester see two changes:

- LINE_COUNT at register address 0x09 counts the lines whose ``out_last`` word was
  accepted since the last accepted START (*SURCOAT-TDI ports and registers*,
  section Registers). Release 1.1 reads 0 there.
- The TAP's IDCODE is ``32'h25C7D001``, version 2. Release 1.1 captures
  ``32'h15C7D001``. This is the only way to tell the two releases apart before a
  line has been counted.

For chip integration the die, the pins and their order, the supply taps, the
partition, the port budgets and the constraints are unchanged, and the
instruction list changes only in the IDCODE value. The ECO adds 16 scan registers
to three chains, so chain 0 holds 843 registers, chain 1 845 and chain 2 839, and
a full load takes 845 shift cycles (33.8 us at 25 MHz) instead of 837. The chain
file, the netlist, the GDS, the LEF and Liberty views and the parasitics of the
top must all be taken from release 1.2 (``make eco-views`` writes them to
``build/eco/views/``), since the ECO changed its cells and some of its wires.
The figures below are release 1.1's. On release 1.2's ECO'd top (runs 123 and
124) the power is 263.2 mW on the march and 232.4 mW in the fullest imaging
window, the drop 0.71% at the worst rail, and ``clk`` reaches the top's
registers 3.80 to 4.09 ns after its pin at the slow corner (3.94 ns on average)
and 1.54 to 1.69 ns at the fast corner, within 0.03 ns of release 1.1's figures.


Supply
======

The block is 7,659.84 x 1,992.06 um. Supply enters at six taps per rail, three
on the north edge and three on the south, each a 10 x 8 um TopMetal2 pin at the
end of a channel between two partitions. These pins are the block's only supply
pins. The table gives the tap centres from the final database of run 100, with
the origin at the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - channel
     - between
     - VSS tap, x (um)
     - VDD tap, x (um)
   * - 1
     - ``u_slice0`` and ``u_slice1``
     - 1,906.66
     - 1,921.54
   * - 2
     - ``u_slice1`` and ``u_slice2``
     - 3,818.98
     - 3,833.86
   * - 3
     - ``u_slice2`` and ``u_slice3``
     - 5,731.30
     - 5,746.18

On the south edge every tap spans y = 0 to 8 um, and on the north edge y =
1,984.06 to 1,992.06 um. Inside the block each tap continues as an 18 um
TopMetal2 spine through the first three TopMetal2 straps of its rail.

The block routes signals up to TopMetal1 and uses TopMetal2 for its own grid,
straps of 24 um in pairs every 60 um that cover about 80% of the die, and the
LEF abstract blocks TopMetal2 over the whole block. The chip's grid must
therefore meet the taps at the die edge and must not cross the block in
TopMetal2. The two taps of a channel are only 4.88 um apart. Where the chip's
feed lines to them run side by side for over 50 um and either is wider than 5
um, they must be spread to 5 um apart (the kit's TM2.bR).

The march is the heavier of the two workloads. The top's sign-off reads 263.1 mW
for it (run 102), which is 219 mA a rail at 1.2 V, or 37 mA a tap on average,
and 46 mA a tap at the 1.25 times that the IR-drop limit is counted at. In the
fullest imaging window it draws 232.3 mW (``make power-imaging`` after run 102).
The block's own drop is measured from its taps (0.71% on VDD and 0.61% on VSS at
the top, 0.047% in a partition, runs 101 and 102), so the chip's drop up to the taps
adds to it. The IR-drop budget and its split between the levels are in design
specification, section IR drop.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - pin
     - note
   * - ``clk``
     - 115 MHz (8.695 ns), 25 MHz in scan shift
     - south, centre
     - core, MBIST and every SRAM
   * - ``ring_clk``
     - 25 MHz
     - west
     - replaced by ``clk`` inside the block while ``test_mode`` is high
   * - ``tap_tck``
     - 20 MHz
     - west
     - may be stopped at any time, also during a march

The three clocks are asynchronous to each other. At the slow corner ``clk``
reaches the top's registers 3.79 to 4.09 ns after its pin, 3.94 ns on average,
and the partitions' ``clk`` pins at 1.77 to 1.95 ns. ``ring_clk`` reaches its
registers at 0.98 ns and ``tap_tck`` at 3.83 ns on average. At the fast corner
the top's registers see ``clk`` at 1.54 to 1.69 ns (``make checks-surcoat_tdi``
on run 100). Each clock is carried along the strip by a trunk of our own, whose
taps feed the partitions' clock pins and the regions of the top's logic
(design specification, section Clock tree).

The resets are active low, asserted asynchronously and released through a
synchronizer two edges of their own clock after the pin rises. They are
independent, so each may be asserted alone, together with the others or in any
order. Each must be held for its minimum length while its clock runs, because
the lengths are counted in cycles of a running clock and cover the
synchronizers on the other side of every crossing.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - reset
     - minimum length
     - effect when asserted alone
   * - ``rst_n``
     - 24 ``clk`` cycles
     - All ``clk``-domain state returns to its reset value, registers and
       MBIST results included. Ring packets are refused with status ``11``.
       After release no row is requested until every ADC bus has had
       ``adc<p>_valid`` low for 128 consecutive cycles with ``adc<p>_ready``
       high (a march restarts the count).
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - The ring node alone. A transfer in flight completes as sent or not at
       all, and the registers keep their values.
   * - ``tap_trst_n``
     - 4 ``tap_tck`` cycles
     - The TAP goes to Test-Logic-Reset. A running march continues and its
       results are kept.

The full rules, and what each port does during and after a reset, are in design
specification, section Resets, and ports and registers, section Ports around
resets. ``clk`` must also run while ``rst_n`` is low, so that a march stopped by
the reset leaves the SRAMs' BIST enable with the idle cycle that the macro
needs. ``scan_en`` and ``test_mode`` are held low in functional use.


ADC buses and row control
=========================

The column ADC circuits abut the north edge, and each ADC bus enters over its
own partition in column order (design specification, section Floorplan). The
ADCs are outside every reset of the block, and they must keep the
request-to-data and gap limits of ports and registers, section ADC buses,
because the block's recovery from a core reset depends on them.

``row_sync`` comes from the imager's line timing once per line period. Pulses
closer than the line period of the throughput budget (design specification,
section Throughput budget) can make periods overrun, which STATUS.OVERRUN
reports. The ADC sequencer takes the row requests on ``row_valid``,
``row_ready`` and ``row_index``.


Output
======

The serializer across the die takes the ``out_`` bus at the south centre. It may
hold ``out_ready`` low for any time, which delays lines but never changes them.


Port budgets
============

The constraints in ``sdc/surcoat_tdi/`` give each port the time outside the
block below, as its maximum input or output delay. Every minimum delay is 0 ns.
Every input is driven by ``sg13g2_buf_4``, and outputs carry 20 fF, or 50 fF on
the ``out_`` bus.

.. list-table::
   :header-rows: 1
   :widths: 40 8 16 12 24

   * - ports
     - dir
     - ``func``, ``capture``, ``mbist``
     - ``shift``
     - counted from
   * - ``adc<p>_valid``, ``adc<p>_first``, ``adc<p>_data``
     - in
     - 3.8 ns
     - 20 ns
     - mean ``clk`` arrival
   * - ``adc<p>_ready``
     - out
     - 4.8 ns
     - 20 ns
     - mean ``clk`` arrival
   * - ``row_sync``, ``row_ready``
     - in
     - 3.8 ns
     - 20 ns
     - mean ``clk`` arrival
   * - ``row_valid``, ``row_index``
     - out
     - 4.8 ns
     - 20 ns
     - mean ``clk`` arrival
   * - ``out_ready``
     - in
     - 4.8 ns
     - 20 ns
     - mean ``clk`` arrival
   * - ``out_valid``, ``out_data``, ``out_first``, ``out_last``
     - out
     - 4.8 ns
     - 20 ns
     - mean ``clk`` arrival
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 3.8 ns
     - 20 ns
     - mean ``clk`` arrival
   * - ``scan_out``
     - out
     - 4.8 ns
     - 20 ns
     - mean ``clk`` arrival
   * - ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``
     - in
     - 20 ns
     - 20 ns
     - ``ring_clk`` pin
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 20 ns
     - 20 ns
     - ``ring_clk`` pin
   * - ``tap_trst_n``, ``tap_tms``, ``tap_tdi``
     - in
     - 25 ns
     - 25 ns
     - ``tap_tck`` pin
   * - ``tap_tdo``
     - out
     - 25 ns
     - 25 ns
     - ``tap_tck`` pin

The ``clk`` ports are counted from the mean arrival of ``clk`` at the block's
registers, about 4.0 ns after the pin at the slow corner, and not from the pin.
The chip must therefore clock the column ADCs and the serializer near that
arrival, or time them with the Liberty views, whose arcs are referred to the
``clk`` pin and carry the insertion delay. In the views of run 100, for example,
``adc0_data[0]`` has a setup of -2.31 ns and a hold of 2.43 ns at the slow
corner (1.03 ns hold at the fast corner), and ``out_valid`` changes 4.51 to 5.86
ns after the ``clk`` edge at the slow corner, depending on its load.

``test_mode`` and ``scan_en`` are constants in every mode (0 in ``func`` and
``mbist``, 1 in ``shift``, and ``test_mode`` 1 with ``scan_en`` 0 in
``capture``), and in ``capture`` ``rst_n`` is held high. Sign-off times every
mode at the slow and fast corners with 0.3 ns of setup uncertainty, 50 ps of
hold uncertainty and 5% derates.


Configuration ring
==================

The block is one node of the byte-wide configuration ring, placed at the west
edge. Its node number, packet format, status codes and the minimum spacing
between accesses are in ports and registers, section Configuration ring.
Software must keep that spacing and reads a register with two read packets. It
writes RUN_LINES and the four fractions before a START and checks
STATUS.START_REFUSED after it.

With ``test_mode`` high the ring node runs on ``clk``, about 5 ns into the core
tree at the slow corner, and each ring input passes a delay line of about 5.6 ns
(slow) or 2.3 ns (fast) before the node. The tester may change the ring inputs
at the ``ring_clk`` edge in every mode.


TAP and MBIST
=============

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
``0101``. It has no boundary register and is not on the scan chains. After
``tap_trst_n`` or Test-Logic-Reset the instruction is IDCODE.

.. list-table:: TAP instruction list
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - ``0001``
     - IDCODE
     - 32 bits, captures ``32'h25C7D001`` (release 1.1: ``32'h15C7D001``)
   * - ``1000``
     - MBIST_CTRL
     - 11 bits, pass count in bits 9:0 and start in bit 10
   * - ``1001``
     - MBIST_STATUS
     - 213 bits, read only
   * - ``1111`` and every other code
     - BYPASS
     - 1 bit

Every data register shifts bit 0 first, and the bit layouts are in ports and
registers, section TAP data registers. ``tap_tdo`` is launched on the rising
edge of TCK instead of the falling edge, so the tester samples it on the next
rising edge, with the block's clock-to-output delay as its hold time. It is 0
outside Shift-IR and Shift-DR.

One march engine in each partition and one at the top run March C- over all 19
macros in parallel, started by the same pulse. Macro 4p + i is
``u_slice<p>.u_sram<i>``, and macros 16 to 18 are ``u_realign0`` to
``u_realign2``. A march is run as follows:

#. Stop imaging. A request is refused while a run is active or a START is
   pending, and unless STATUS.IDLE reads 1.
#. Load MBIST_CTRL (``1000``) with the pass count (1 to 1,023) in bits 9:0 and
   start = 1 in bit 10. Its Update-DR raises the request to the core.
#. Let TCK run for at least 8 cycles, then capture MBIST_STATUS (``1001``). Bit
   3 shows the request accepted, bit 2 refused.
#. Poll MBIST_STATUS, or STATUS.MBIST_BUSY over the ring, until done (bit 0) is
   1 and busy (bit 1) is 0. The status bits cross into TCK through
   synchronizers, so TCK must run for a few cycles in Run-Test/Idle before each
   Capture-DR. The testbench uses three.
#. That capture carries the fail flag of macro m in bit 4 + m and its first
   failing address in bits 23 + 10m to 23 + 10m + 9. Before done they read 0.

Each engine is busy for 10,240 x passes + 6 ``clk`` cycles: ten operations on
each of the 1,024 words a pass, plus the idle cycles around the change of the
macros' BIST enable (design specification, section MBIST). The request and the
status add a few TCK cycles at each end.

.. list-table::
   :header-rows: 1

   * - passes
     - ``clk`` cycles
     - time at 115 MHz
   * - 1
     - 10,246
     - 89.1 us
   * - 2
     - 20,486
     - 178.1 us
   * - 1,023
     - 10,475,526
     - 91.1 ms

While a march runs, the block requests no rows and takes no ADC beats, and a
START is refused. A burn-in screen is therefore one load of MBIST_CTRL followed
by reads of MBIST_STATUS, with imaging stopped.


Scan chains
===========

There are 24 chains, chain k from ``scan_in[k]`` to ``scan_out[k]``, one per
tester channel. Shift runs at 25 MHz on ``clk`` with ``scan_en`` and
``test_mode`` high, and capture at 115 MHz with ``scan_en`` low and
``test_mode`` high. The scan ports sit on the south edge under the partitions
whose segments they feed.

Chain 6p + i runs from its scan input through 175 to 177 of the top's
registers, then a lockup latch and segment i of partition p (660 or 661
registers), to its scan output. Chains hold 836 or 837 scan registers, so a full
load takes 837 shift cycles, 33.5 us at 25 MHz. The 25 lockup latches are
``sg13g2_dllrq_1``. ``scan_lockup_<k>`` sits before the partition on chain k,
and ``scan_lockup_0_1`` where chain 0 enters the 72 registers of the ring node,
which run on ``clk`` in test mode through the test clock mux. The TAP's 262
registers are not scanned. Design specification, section Scan chains, derives
these figures.

During shift ``rst_n``, ``ring_rst_n`` and ``tap_trst_n`` must be held high
together with ``scan_en`` and ``test_mode``, as the project's scan shift
simulation does. In ``test_mode`` the reset synchronizers pass their pins
through, so a low reset pin would clear the registers under shift. During the
capture pulses ``rst_n`` is held high as well.

The flow writes one chain file per level, ``tdi_slice.chains`` from the
partition's stitched database and ``surcoat_tdi.chains`` from the top's final
database, since the top's patch stage may move the first register of a chain
(design specification, section Scan chains). ``make scan`` writes them to
``build/scan/<level>/``. The first line is a comment that says the file is
generated and from which database. Then each chain follows in index order:

- ``chain N in scan_in[N] out scan_out[N] length L``, where L counts the scan
  registers of the chain and leaves out its lockup latches
- one line per cell in shift order, from the scan input to the scan output,
  ``scan CELL`` for a scan register or ``lockup CELL`` for a lockup latch
- ``end``

A cell inside a partition is written with the instance name first, as
``u_sliceP/CELL``, and the top's own cells by their hierarchical names. The
start of chain 0 of the top reads:

.. code-block:: text

   chain 0 in scan_in[0] out scan_out[0] length 837
     scan u_config_regs.lines_value[14]$_DFFE_PN0P_
     scan u_config_regs.lines_value[12]$_DFFE_PN0P_

Further on, the same chain passes the latch before the ring node's registers,
those registers, and the latch before the partition:

.. code-block:: text

     lockup scan_lockup_0_1
     scan u_ring_node.ring_out_valid$_DFF_PN0_
     ...
     lockup scan_lockup_0
     scan u_slice0/g_bank[2].u_datapath.capture[22]$_DFF_P_


Hand-off views
==============

``make views`` puts the hand-off views of both levels in ``build/views/tdi_slice/`` and
``build/views/surcoat_tdi/`` and writes ``build/views/manifest.txt``, which lists each file with
its size and SHA-256, the commit the views came from (marked ``dirty`` if the checkout had
changes) and the release run (``VIEWS_RUN``). Only the constraints are written by this step. The
other files are copies of what the flow wrote for the final layouts.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - view
     - file
     - written by
   * - GDS
     - ``LEVEL.gds``
     - the final stage; the top's holds the four partitions
   * - LEF abstract
     - ``LEVEL.lef``
     - the routed views stage
   * - Liberty, slow, typical and fast
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the routed views stage, one session a corner
   * - Verilog netlist, with scan and clock tree
     - ``LEVEL.v``
     - the final stage; the top has the partitions as instances of ``tdi_slice``
   * - SPEF, slow and fast
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - the routed views stage, one session a corner, equal to sign-off's extraction
   * - SDC of ``func``, ``shift``, ``capture`` and ``mbist``
     - ``LEVEL_MODE.sdc``
     - ``flow/scripts/handoff_sdc.tcl`` on the final database
   * - scan chains
     - ``LEVEL.chains``
     - the chain file of the level (section Scan chains)

Hand-off constraints
--------------------

The committed constraints in ``sdc/LEVEL/MODE.sdc`` are Tcl. They select the mode through a
variable, source the sign-off tool's helper, and count every core port budget from the
register nearest the mean clock arrival, which the helper finds on the layout. The hand-off
SDC is what OpenROAD's ``write_sdc`` makes of them on the final database, after the final
parasitics of both corners are read and with the clocks propagated as in the flow. It holds
the same clocks, uncertainties, derates, case analysis, exceptions, drivers, loads and port
delays as plain SDC, and it needs neither the helper nor any variable. Each core port delay is
a number with ``-reference_pin`` naming the register clock pin it counts from, which is a pin
of the hand-off netlist. The header gives the clock's early and late arrival at that pin at
both corners, so a budget can also be counted from the clock port, for example against the
Liberty view, where the pin can't be seen. The reasons for the exceptions are not carried
over, so the committed constraints remain the place where they are written.

Sign-off reads the top with its partitions as blocks, so the mean is taken over the top's own
registers, and the hand-off SDC does the same. On the signed-off layouts of runs 55 and 59,
timing the netlist, the partitions' Liberty views, the SPEF and this SDC gave the top's sign-off
figures to within 1 ps. Flat timing counts the partitions' registers in the mean as well, so
its port paths are timed against a register that ``clk`` reached 0.417 ns earlier at the slow
corner (0.148 ns at the fast one) on those layouts. On release 1.1's layouts (runs 99 and 100)
the views give the top's sign-off setup and hold, +0.235 and +0.111 ns, and a port path from
``scan_in[5]`` reads 0.092 ns less hold at the slow corner in flat timing than under the
hand-off constraints, while the hold of register paths agrees within 0.006 ns.

``make views-check`` reads every view back and compares this timing with flat timing, and
``make views-selftest`` shows that it fails on a damaged view.


Known limits
============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - limit
     - reason
   * - A rebuild is bit-identical only in the same environment.
     - OpenROAD visits some objects in pointer order. The flow runs it with
       address randomization off, and two clean checkouts at paths of the
       same length gave identical databases at every stage. A run from a
       folder of another path length gave the same cells in another database
       order, which the router then follows, so its layout can differ while
       still signing off.
   * - Top mutant 21 has neither a test nor a proof.
     - The interpolator's idle flag in ``output_idle`` matters only if a
       partition delivers one of a round's last groups late, which no run
       has shown. A proof would need the partitions' drain rate as an
       assumption.
   * - The top's DRC runs the kit's main rules only.
     - The extra rules took 80 minutes on the partition's 2.5 mm2 and would
       take several hours on the top's 15.3 mm2. The partition passes them.
   * - The outline is 3.85 to 1 instead of 4 to 1, and the channels are
       29.76 um.
     - At 4 to 1 the strip under the partitions overflowed in global routing.
       The channels are 30 um rounded down to the 0.48 um site grid.
   * - Equivalence is checked with ``scan_en`` and the partitions' ``scan_in``
       held at 0.
     - The RTL ties them. The chain flush through all 24 chains of the final
       netlists covers the scan paths instead.
   * - The constraints set no transition limit on clock paths.
     - Sign-off judges clock-pin slew at the typical corner (105 ps at the top,
       108 ps in the partition, against 150 ps).
