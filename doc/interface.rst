===============================
SURCOAT-TDI ports and registers
===============================

This document specifies what is seen at the ports of the top ``surcoat_tdi`` and
of the partition ``tdi_slice``, in the configuration registers and in the TAP
data registers, fully enough to verify the design from them. The design behind
the ports is described in *SURCOAT-TDI design specification*. Ports on ``clk``
are sampled and driven on its rising edge. Every output is driven from a
register, the ADC inputs are registered at their ports, and ``out_ready`` reaches
only registers of the packer (its output registers, its skid flag and its
``line_done`` register).
A valid/ready transfer takes place on an edge at which both are high, and the
sender holds its data while valid is high and ready is low.


Top-level ports
===============

.. list-table:: ``surcoat_tdi``
   :header-rows: 1
   :widths: 26 7 7 12 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``adc0_valid`` to ``adc3_valid``
     - in
     - 1
     - ``clk``
     - ADC beat valid on bus p
   * - ``adc0_ready`` to ``adc3_ready``
     - out
     - 1
     - ``clk``
     - partition p takes the beat
   * - ``adc0_first`` to ``adc3_first``
     - in
     - 1
     - ``clk``
     - first beat of a row
   * - ``adc0_data`` to ``adc3_data``
     - in
     - 96
     - ``clk``
     - eight 12-bit pixels, see ADC buses
   * - ``row_sync``
     - in
     - 1
     - ``clk``
     - one-cycle pulse, start of a line period
   * - ``row_valid``
     - out
     - 1
     - ``clk``
     - row request
   * - ``row_ready``
     - in
     - 1
     - ``clk``
     - the ADCs take the request
   * - ``row_index``
     - out
     - 5
     - ``clk``
     - ``{stage[2:0], band[1:0]}`` of the requested row
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - output word valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the serializer takes the word
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - ``{band 3, band 2, band 1, band 0}`` of one column, 16 bits each
   * - ``out_first``, ``out_last``
     - out
     - 1
     - ``clk``
     - first and last word of a line
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring node reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - ring bytes to the next node
   * - ``tap_tck``
     - in
     - 1
     -
     - TAP clock, 20 MHz
   * - ``tap_trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - ``tap_tck``
     - IEEE 1149.1 mode select and data in
   * - ``tap_tdo``
     - out
     - 1
     - ``tap_tck``
     - data out, launched on the rising edge
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, low in functional use
   * - ``scan_in``
     - in
     - 24
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - ``clk``
     - scan chain outputs, tied low in RTL and stitched by the flow

ADC buses
---------

Bus p carries columns 512p to 512p + 511. A row is 64 beats, beat k holds
columns 512p + 8k to 512p + 8k + 7, and pixel i of a beat sits at
``adc<p>_data[12i+11:12i]``. ``adc<p>_first`` is high on beat 0 of every row.

The ADCs are outside every reset of this block and must meet these rules:

- For each accepted row request they send one row on each of the four buses,
  rows in request order.
- The first beat of a row is offered at most 64 cycles after its request
  handshake, or after the last beat of the previous row if that is later.
- A gap inside a row while ``adc<p>_ready`` is high lasts at most 64 cycles.
- Pixels are 12 bits.

``adc<p>_ready`` is low while the core is in reset, while a march starts or
runs, and in the cases of *SURCOAT-TDI design specification*, section Scheduler
and staging queues: no admissible descriptor for the next row (which covers a
stage-0 row waiting for its slot and a stage-7 row waiting for the drain), the
cycle after beat 63 at a row end or clash refusal, and the two-cycle drain gaps.
After a core reset the partition discards beats as described in Ports around
resets.

Row requests
------------

During a run each ``row_sync`` pulse starts a line period, and the block then
requests the period's 32 rows in the order of *SURCOAT-TDI design
specification*, section Imaging geometry. ``row_index`` is held while
``row_valid`` is high and ``row_ready`` low. ``row_valid`` rises only when every
partition's ``desc_ready`` was high in the previous cycle, so it stays low during
the quiet time after a core reset and during every march, and it is low for at
least three cycles after each handshake. A ``row_sync`` outside a run is ignored.

Output bus
----------

A line is 2,048 words in the order of *SURCOAT-TDI design specification*,
section Packer and output order, and each 16-bit field holds the interpolated
sum of its band, as in section Interpolator and seams. ``out_first`` is high on
the first word of a line and ``out_last`` on the last. Lines come in order 0 to
N - 1. ``out_ready`` may be low for any number of cycles.

Configuration ring
------------------

The ring is byte wide on ``ring_clk``. A packet is four consecutive valid
bytes: header, address, data[15:8], data[7:0]. A gap in ``ring_in_valid`` ends
a packet, and the fifth consecutive valid byte is the header of the next packet.
The node forwards every byte one ``ring_clk`` cycle later. This block is node
``4'h3``.

.. list-table:: Header byte
   :header-rows: 1

   * - bits
     - field
     - values
   * - 7:6
     - kind
     - ``00`` empty, ``01`` write, ``10`` read, ``11`` reserved
   * - 5:4
     - status
     - ``00`` when sent, set by the addressed node
   * - 3:0
     - node
     - the addressed node

Packets for other nodes, empty and reserved kinds, and packets whose status is
not ``00`` are forwarded unchanged. For a read or write packet to node 3 with
status ``00`` the node writes the status field as it forwards the header.

.. list-table:: Status written by node 3
   :header-rows: 1

   * - status
     - meaning
   * - ``01``
     - accepted
   * - ``10``
     - refused, an earlier access is still in its handshake
   * - ``11``
     - refused, the core is in reset as seen through the node's synchronizer
       (this code wins when both refusals apply)

An accepted write is carried out on the register in the ``clk`` domain. An
accepted read launches the read of its address, and the node replaces bytes 1
to 3 of the forwarded packet with the address and data of the previous completed
read (address ``0xFF`` and data ``0x0000`` after a ring reset). Software reads a
register by sending two read packets, spaced as below, and taking the second
one's answer. A refused packet is forwarded with bytes 1 to 3
unchanged.

An access whose header comes at least 16 ``ring_clk`` cycles after the header of
the last accepted access, and no core reset has begun since that header, is never
refused with status ``10`` while ``clk`` runs at 105 MHz or faster. Other
accesses may be refused. A packet cut short by a gap makes no access. The bytes
that the node has already forwarded keep its changes (the status in the header
and, for a read, the answer bytes), so the sender must treat a cut packet as
lost whatever its status says.


Registers
=========

The registers are 16 bits wide, live in the ``clk`` domain and are addressed by
the packet's address byte. Writes to read-only registers and to unused
addresses are accepted and ignored, and reads of unused addresses and unused
bits return 0.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 10 58

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - RO
     - 0x5C7D
     - block identifier
   * - 0x01
     - CONTROL
     - W
     - 0
     - bit 0 START. Writing 1 asks for a run to start, and the register reads 0.
       The START is decided in the next ``clk`` cycle. A START that is not
       accepted sets STATUS.START_REFUSED and changes nothing else. The
       conditions are in *SURCOAT-TDI design specification*, section
       Configuration registers.
   * - 0x02
     - STATUS
     - RO, W1C
     - 0
     - see below
   * - 0x03
     - RUN_LINES
     - RW
     - 1
     - bits 15:0, the line count N, latched at an accepted START. A START with
       N = 0 is refused.
   * - 0x04 to 0x07
     - FRACTION0 to FRACTION3
     - RW
     - 0
     - bits 7:0, the fraction f of band 0 to 3, latched at an accepted START
   * - 0x08
     - LATENCY
     - RO
     - 0
     - bits 3:0, the largest ``stat_latency_max`` of the four partitions at the
       previous ``clk`` edge, the longest arrival-to-write-back distance since
       the last START
   * - 0x09
     - LINE_COUNT
     - RO
     - 0
     - bits 15:0, the lines whose ``out_last`` word has been accepted on the
       output bus since the last accepted START (from release 1.2 on)

Writes to RUN_LINES and the fractions during a run change what is read back,
and the run keeps the values that it latched.

LINE_COUNT lets software tell a slow run from a receiver that holds
``out_ready`` low. It counts a line one ``clk`` edge after the edge at which
``out_last`` is accepted (``out_valid`` and ``out_ready`` high), so the count can
trail the output bus by two cycles. A read is served at one ``clk`` edge and
returns the count held just before that edge. A read served at the edge of the
last word's handshake, or at the next edge, returns the count without that line,
and a read served two or more edges after it returns the count with it. At the
end of a run LINE_COUNT equals the line count N that the run latched at its
START, which RUN_LINES no longer shows if it was written during the run.
RUN_ACTIVE falls at least one edge after the last line is counted, so a read that
sees RUN_ACTIVE at 0 also sees LINE_COUNT at N.

An accepted START clears LINE_COUNT at the edge at which RUN_ACTIVE is set, and
reads from then on return 0 until the first line of the new run is counted. A
START is accepted only with the output path empty, so a clear and a count never
meet in one cycle. If they did, the clear would win. A core reset clears the
count, and every read after the reset returns 0, from the first read that the
ring accepts, until a line of a later run is counted. As for every read, the
packet that launches that read carries the answer of the read before it, and its
own answer comes back in the next read packet. The count can't wrap, because a
run has at most 65,535 lines. Release 1.1 has no LINE_COUNT, and a read of
address ``0x09`` there returns 0. ID reads ``0x5C7D`` in both releases, so
software on the ring can tell release 1.2 from 1.1 only by a LINE_COUNT that is
not 0. The TAP's IDCODE tells them apart at any time.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 18 10 60

   * - bit
     - name
     - access
     - meaning
   * - 0
     - RUN_ACTIVE
     - RO
     - set by an accepted START. It falls once ``out_last`` of line N - 1 and
       all 32 requests of the last period N + 9 have been accepted and the last
       descriptor has been sent to the partitions, whichever comes later. A
       START is refused until then.
   * - 1
     - START_REFUSED
     - W1C
     - a START was refused
   * - 2
     - OVERRUN
     - W1C
     - a ``row_sync`` came before its period was done
   * - 7:4
     - FRAME_ERROR
     - RO
     - ``stat_frame_error`` of partitions 3 to 0 at the previous ``clk`` edge,
       cleared by START
   * - 8
     - MBIST_BUSY
     - RO
     - a march is running
   * - 9
     - IDLE
     - RO
     - every partition reported ``stat_idle`` at the previous ``clk`` edge and
       the output path is empty. A START or a march is accepted only while
       this bit is set.

A W1C bit clears where a 1 is written. When the event that sets it comes in the
same cycle as the clearing write, the bit stays set.


TAP data registers
==================

The TAP follows the IEEE 1149.1 state machine and has no boundary register. The
instruction register and the instruction codes are given in *SURCOAT-TDI design
specification*, section TAP. Every data register shifts bit 0 first.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - register
     - bits
     - content
   * - IDCODE
     - 32
     - captures ``32'h25C7D001`` (release 1.1: ``32'h15C7D001``)
   * - BYPASS
     - 1
     - captures 0
   * - MBIST_CTRL
     - 11
     - bits 9:0 pass count, bit 10 start. Captures 0. An Update-DR with start = 1
       asks for a march of that many passes, and one with start = 0 does
       nothing. An Update-DR reached from Capture-DR without a shift
       updates the captured 0, so it starts nothing.
   * - MBIST_STATUS
     - 213
     - read only, see below

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 18 82

   * - bits
     - content
   * - 0
     - done, a march has completed since the last accepted request
   * - 1
     - busy, a march is running
   * - 2
     - refused, the last request was refused
   * - 3
     - accepted, the last request was accepted
   * - 22:4
     - fail flag of macro m at bit 4 + m
   * - 212:23
     - first failing address of macro m at bits 23 + 10m + 9 down to 23 + 10m

Macro m is numbered as in *SURCOAT-TDI design specification*, section MBIST. The
fail flags and addresses capture their values only when done is 1 and busy is
0, and 0 otherwise. Bits 3:0 are synchronized from the ``clk`` domain. A
Capture-DR of MBIST_STATUS at least 8 ``tap_tck`` cycles after the Update-DR
that made a request shows that request's outcome.

Every bit of MBIST_STATUS captures 0 while the TAP's copy of the core reset is
asserted. The copy is asserted as soon as ``rst_n`` falls and released at the
second ``tap_tck`` edge after the core's synchronized reset is released, which
is the second ``clk`` edge after ``rst_n`` rises, so a Capture-DR at that
``tap_tck`` edge still captures 0. In test mode the copy follows ``rst_n``. A capture therefore shows
either the march status or the reset values, not done at 1 with flags that a
core reset has cleared.

``tap_tdo`` is launched on the rising edge of ``tap_tck``, as described in the
design specification, section TAP, and it is 0 outside Shift-IR and Shift-DR.


Partition ports
===============

All ports of ``tdi_slice`` are on ``clk``, except ``rst_n``, which is asserted
asynchronously and released through the partition's own ``reset_sync``.
``adc_ready`` is set at the third ``clk`` edge after ``rst_n`` rises (the first
in test mode).

.. list-table:: ``tdi_slice``
   :header-rows: 1
   :widths: 24 7 8 61

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset
   * - ``adc_valid``, ``adc_first``
     - in
     - 1
     - ADC beat valid, first beat of a row
   * - ``adc_data``
     - in
     - 96
     - pixel i at ``[12i+11:12i]``
   * - ``adc_ready``
     - out
     - 1
     - the partition takes the beat
   * - ``desc_valid``
     - in
     - 1
     - row descriptor valid
   * - ``desc_band``, ``desc_stage``, ``desc_slot``
     - in
     - 2, 3, 3
     - band, stage and slot (g mod 8) of the row
   * - ``desc_drop``
     - in
     - 1
     - take the row's 64 beats and discard them
   * - ``desc_ready``
     - out
     - 1
     - registered. High when the descriptor FIFO, which holds two rows that
       have not started, has room, the quiet time after a core reset has passed,
       and no march is starting or running. The row in progress has its own
       register, so a partition holds at most three descriptors.
   * - ``line_valid``, ``line_ready``
     - out, in
     - 1
     - drained word valid, the top takes it. The top holds ``line_ready`` low
       while the intake entry for the word's band is still taken by the previous
       group.
   * - ``line_data``
     - out
     - 64
     - the four sums of word j of the line, with column 4j + l of the slice
       at ``[16l+15:16l]``
   * - ``line_band``
     - out
     - 2
     - band of the word
   * - ``line_last``
     - out
     - 1
     - last word of group 127 of a drain round
   * - ``mbist_start``, ``mbist_passes``
     - in
     - 1, 10
     - one-cycle start pulse with its pass count, sent only while ``stat_idle``
   * - ``mbist_busy``
     - out
     - 1
     - the partition's march is running, for the length given in *SURCOAT-TDI
       design specification*, section MBIST
   * - ``mbist_fail``
     - out
     - 4
     - sticky fail flag of bank i at bit i, cleared at a start
   * - ``mbist_fail_addr``
     - out
     - 40
     - first failing address of bank i at ``[10i+9:10i]``
   * - ``ctl_clear``
     - in
     - 1
     - one-cycle pulse at an accepted START, clears the slot table, the drain,
       the framing error and the latency maximum
   * - ``stat_idle``
     - out
     - 1
     - registered. High when the descriptor FIFO is empty, no row is partly
       received, the staging queues and pipelines are empty, there is no
       collecting set and no active drain round, the drain buffer is empty with
       ``line_valid`` low, and ``mbist_start`` and ``mbist_busy`` are low. It does
       not cover the discard after a core reset, during which rows wait for
       ``desc_ready``. A march can therefore be accepted during the discard.
       ``adc<p>_ready`` is then low for 1 + 10,240 x passes + 6 cycles, and
       the discard goes on afterwards with its quiet count started again.
   * - ``stat_frame_error``
     - out
     - 1
     - sticky framing error, cleared by ``ctl_clear`` or reset. A framing error
       in the cycle of ``ctl_clear`` sets it.
   * - ``stat_latency_max``
     - out
     - 4
     - longest distance in cycles from the edge that accepted a beat (0) to the
       SRAM write edge of its words, since ``ctl_clear``, saturating at 15. It
       never exceeds the bound in *SURCOAT-TDI design specification*, section
       Scheduler and staging queues.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - scan segments, ``scan_out`` tied low in RTL

The top pushes a row's descriptor in the cycle after its row request handshake,
so beat 0 of the row can be taken from the third ``clk`` edge after the
handshake. Outside the quiet time a partition takes beats only while it holds
the descriptor of their row. A drain round leaves on the ``line_`` bus as 128
groups in the order of *SURCOAT-TDI design specification*, section Drain. In
the warm-up, for example, the round of period 8 holds band 0 line 1 and band 1
line 0, so each group has two words, band 0 first.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - ring packet while the core is in reset
     - Status ``11`` and no access, once the node's synchronizer shows the
       reset. A packet accepted before that is carried out after the reset.
   * - core reset during an accepted write
     - The write is never lost or changed. If the reset begins before the core
       has carried it out, it is carried out after the reset ends. If the reset
       begins after, the register holds either its reset value or the written
       value, because the write may be carried out once more after the reset.
       No other value and no other register is ever written.
   * - core reset during an accepted read
     - The read returns the register's contents at the moment the core carried
       it out, before or after the reset.
   * - ring reset during an accepted access
     - The access is carried out as sent or not at all. After the reset the
       node accepts nothing until the core's acknowledge of that access is low.
   * - two packets for node 3
     - The second is refused with status ``10`` while the first is in its
       handshake. Accesses are carried out in the order of their headers.
   * - clearing write to STATUS and the event that sets the bit
     - The bit stays set.
   * - read of LINE_COUNT and the counted ``out_last`` handshake
     - A read served at the handshake edge or the next edge returns the count
       without that line, and one served later returns it with the line.
   * - START and a counted line
     - They never meet, since a START is accepted only with the output path
       empty. The clear would win.
   * - core reset and a counted line
     - The reset wins, and LINE_COUNT reads 0 after it.
   * - START and a run that is active, a line still on the output or a row
       request of the last period still to come
     - START refused, START_REFUSED set. The run, the line and a row request in
       its handshake go on unchanged, because RUN_ACTIVE falls only after both
       the last ``out_last`` and the last period's 32 requests.
   * - START and a march
     - START refused during a march. A march request is refused during a run
       and while a START is pending or being taken, so when the two arrive
       together the START is taken and the march request refused. The two never
       both run.
   * - march request while a partition is not idle or the output path is not
       empty
     - Refused, the traffic is not touched.
   * - march request that is high when the core's reset ends
     - Refused and acknowledged, once the core's synchronizer holds real
       samples. A march running at the reset stops, and its results are
       cleared.
   * - march request when ``tap_trst_n`` is asserted or the TAP enters
       Test-Logic-Reset
     - An unacknowledged request is lowered. If the core had already taken it,
       exactly one march runs to its end, otherwise none starts. Results are
       kept.
   * - Update-DR of MBIST_CTRL while the previous request's handshake is in
       progress
     - Ignored.
   * - drain and a stage-0 row on the same slot
     - The stage-0 row waits, with its beats not taken, until the drain has read
       every word of the old line.
   * - write-back, queued beat and drain read on one bank
     - The write-back is granted first, then the queue head, then the drain, and
       the write-back bound still holds. A write-back and a queue head never meet
       on one bank, because they fall in opposite parities.
   * - realignment read and drain write on one address
     - The read of the old line comes first. A slot with no line to output is
       written with no read, and the last lines of a run are read with no
       write.
   * - output backpressure
     - Any pattern of ``out_ready`` gives the same words in the same order. The
       stall reaches the drain, the stage-0 rows, ``adc_ready`` and the row
       requests in turn, and a period that is not done at the next
       ``row_sync`` sets OVERRUN. The write-back bound and the rule that a
       realignment word is read before it is overwritten still hold.
   * - ``row_sync`` while the period is not done
     - OVERRUN set, and the next period is delayed as described in the design
       specification, section Row sequencer.


Ports around resets
===================

The top's logic leaves a pin reset two edges of its clock after the pin rises
(``reset_sync``). Each partition takes the top's synchronized core reset through
its own ``reset_sync``, so the partitions leave reset four ``clk`` edges after
``rst_n`` rises. ``adc<p>_ready`` is set at the fifth ``clk`` edge after
``rst_n`` rises, so a beat is first taken at the sixth. In test mode every reset
comes straight from its pin, and ``adc<p>_ready`` is set at the first edge, so a
beat is first taken at the second.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - during the reset
     - after it ends
   * - ``rst_n``
     - ``adc<p>_ready``, ``row_valid``, ``out_valid`` low. Ring packets refused
       with ``11``. The TAP works, and MBIST_STATUS captures 0 (section TAP
       data registers).
     - Every partition takes every beat and discards it (``adc<p>_ready``
       high, ``desc_ready`` low) until the quiet time of the design
       specification, section Resets, has passed on its bus. A beat offered in
       the first cycle after the reset is held until ``adc<p>_ready`` rises
       and is then discarded. Ring packets whose header arrives 4 or more
       ``ring_clk`` cycles after ``rst_n`` rises are not refused for reset.
       Registers hold their reset values.
   * - ``ring_rst_n``
     - ``ring_out_valid`` low, ring bytes neither forwarded nor taken.
     - A packet whose header comes at the third ``ring_clk`` edge after
       ``ring_rst_n`` rises, or later, is handled normally (the first ``clk``
       edge in test mode). The rest of a packet cut by the reset is
       forwarded unchanged and not acted on, and the first read answer is the
       one given under Configuration ring.
   * - ``tap_trst_n``
     - TAP held in Test-Logic-Reset, ``tap_tdo`` 0, request low.
     - The instruction is IDCODE, and the TAP follows ``tap_tms`` from the
       third ``tap_tck`` edge after ``tap_trst_n`` rises (the first in test
       mode).

The minimum length of each reset is given in *SURCOAT-TDI design
specification*, section Resets.
