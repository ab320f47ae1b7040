=========================
SURCOAT-TDI design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it, recomputed its budgets and reported only faults that they could show. Two
of them checked the bank schedule with a small cycle model of the plan as
written. R1 to R11 come from that review, R12 to R15 from a second reading of
the plan, and R16 from the line protocol model. Every finding is fixed in the
specification, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the bank map (w + b) mod 4, every change from band b to b + 1 moves
       two banks to the other beat parity, and in read-modify-write rows the
       slip never recovers. Band 3, stage 7, word 5 is accepted at edge 194 and
       written back at 203, and 831 of the 3,584 read-modify-write words of a
       period take 8 or 9 cycles, at queue depths 4 and 2 alike.
     - serious
     - Bank w[1:0] XOR b, so that every beat uses pair A or pair B. A beat is
       read only in its pair's parity, with one cycle of slip at most in the
       staging queue, and otherwise ``adc_ready`` drops for a cycle.
     - the write-back latency assertion in the partition, in every run.
       ``+test=workload`` prints the longest distance. The read-modify-write
       pipeline model checks the same bound.
   * - R2
     - In the plan as reviewed, which had no clash refusal, a one-cycle drain
       bubble at edge 20 of a steady row frees pair A at c + 3 and pair B at
       c + 4, not a whole group, and moves the beat parity. Beat 24 is then
       written back 8 cycles after it arrived, and latencies of 6, 7 and 8
       repeat to the end of the row.
     - serious
     - Drain gaps last two cycles and free a read slot and a write-back slot on
       every bank, enough for two groups. The drain buffer holds three groups.
       The pipeline model later showed that with the clash refusal a one-cycle
       gap also keeps the 7-cycle bound, so the two-cycle gap is kept for
       throughput, and no staging queue holds more than one word.
     - the write-back latency assertion in every run, since steady imaging opens
       drain gaps in read-modify-write rows, and the read-modify-write pipeline
       model
   * - R3
     - The budget's 128 one-cycle drain bubbles cannot work, since one bubble
       serves half a group. Run as written, the last group leaves at cycle
       2,609, over the 2,560 allowed.
     - minor
     - The budget is restated as 2,048 beats, at most 16 slip cycles and at
       most 128 drain-gap cycles, about 2,200 (86%).
     - ``FIGURE line_cycles`` of ``+test=workload``, held to 2,560 by the
       sign-off goal
   * - R4
     - The drain moved only when the output moved. In the first run nothing is
       output before period 10, so band 0 line 0, finished in period 7, is
       never drained. The stage-0 row of band 0 line 8 waits for slot 0 in
       period 8, and imaging deadlocks.
     - serious
     - The drain runs whenever finished lines exist and the top can take them.
       In the warm-up the realignment buffer is written with no read.
     - every run, since each starts from reset through the warm-up.
       ``+test=warmup`` checks periods 7 to 10 and the first line word by word,
       and the line protocol model checks for deadlock.
   * - R5
     - An MBIST start during imaging raises ``A_BIST_EN`` while the scheduler
       still reads and writes, against the macro's rule of an idle cycle on each
       side. For the rest of the march beats are still taken, reads return march
       data, and corrupt lines leave with ``out_valid``.
     - serious
     - A start is accepted only with no run active and the datapath empty, and
       refused with a status bit otherwise. The ports are held not ready during
       a march, ``A_BIST_EN`` changes with an idle cycle on each side,
       ``A_BIST_CLK`` is the ``A_CLK`` net, and imaging state is cleared at the
       next START.
     - ``+test=mbist_imaging`` and the BIST enable assertion in
       ``sram_1024x64``
   * - R6
     - The MBIST start was a toggle. After one march, a reset of the TAP alone
       or of the core alone makes the synchronized toggle look changed, and a
       march starts with no request, possibly with a pass count of 0.
     - serious
     - A four-phase level handshake between TAP and core, and a pass count of 0
       is refused.
     - ``+test=mbist_reset``
   * - R7
     - With the configuration kept on the ring side and copied into the core, a
       core-only reset clears the copy while a ring read still shows the written
       value (a band 1 fraction reads 128 and runs as 0). A write during a core
       reset, or two writes closer than the handshake round trip, is lost with
       no sign, so the ring port accepts transfers while the logic behind it is
       in reset.
     - serious
     - The registers live in the ``clk`` domain. The node forwards each access
       by handshake, answers it as accepted or refused, refuses during a core
       reset or while an access is in its handshake, and the minimum spacing is
       specified.
     - ``+test=ring``, with writes during a core reset, writes back to back and
       a read after a core-only reset
   * - R8
     - The ADC bus had no row framing. After a core-only reset in mid-row, the
       rest of the old row would be taken as the start of the next row and
       shift every later row. This was reasoned, not worked cycle by cycle.
     - serious
     - ``adc_first`` marks the first beat of each row, and a mismatch sets a
       sticky framing error. After a core reset beats are discarded as in R12.
     - ``+test=framing`` (misplaced first beat, flag set, later rows correct)
       and ``+test=reset_alone`` (core reset in mid-row)
   * - R9
     - ``tap_tdo`` launched on the falling edge of ``tap_tck``, against 25 ns
       outside counted to the next rising edge, leaves 50 - 25 - 25 = 0 ns for
       latency, clock to Q and wire.
     - serious
     - ``tap_tdo`` is launched from a rising-edge register, and the TAP
       instruction list says so.
     - top-level sign-off timing on ``tap_tdo`` in every mode, and
       ``+test=tap``, which samples TDO on the rising edge
   * - R10
     - The SRAM input hold was quoted at the table's zero-slew corner (1.05 ns
       on DIN, 0.85 ns on ADDR). At a realistic clock slew it is 1.0 to 1.1 ns
       on both and up to 1.4 ns at the table's edge, so every driven pin needs
       two delay cells, not one.
     - minor
     - The budget is restated as about 1,240 delay cells a partition and 930 at
       the top.
     - the hold repair after clock tree synthesis, whose cell count is recorded
       in runs/
   * - R11
     - The realignment half map did not say which half each entry held. Three
       active halves of one kind on one SRAM would need 12 accesses in 8 cycles,
       and the load is exactly 75%, not below it.
     - minor
     - A new half map with at most two active halves of one kind per SRAM, and
       a fixed frame of four cycles per group that reads the old words before
       it writes the new ones to the same addresses.
     - the realignment overwrite assertion in ``realign_buffer``, in
       ``+test=bursty``
   * - R12
     - The ADCs are outside this block's reset, and ``adc_first`` carries no row
       number. With row 5 on the buses and row 6 already requested, a core-only
       reset makes every partition align to the first beat of old row 6 and
       pair it with the new descriptor of row 0. No framing error is set, every
       sum is wrong, and partitions may end up one row apart. A testbench whose
       ADC model resets with ``rst_n`` passes.
     - serious
     - After a core reset every beat is discarded, first beats included, until
       ``adc_valid`` has been low for 128 cycles with ``adc_ready`` high,
       longer than the ADC's longest request-to-data time and in-row gap. A
       march in the discard restarts the count, since an ADC may pause inside
       a row for as long as ``adc_ready`` is low. Row requests are held back
       until then.
     - ``+test=reset_alone`` and ``+test=reset_min``, with the ADC model outside
       every reset and a row on the buses and another requested at the reset;
       ``make discard-march``, a march accepted in the discard with an ADC
       paused inside a row
   * - R13
     - The tester starts 1,023 passes and stops TCK. The core accepts and
       acknowledges, but the TAP cannot see it, so the request stays high. A
       core-only reset then clears the acknowledge, the synchronized request
       looks new, and a march of about 0.1 s starts. No reset length helps while
       TCK is stopped, and a test with TCK running passes.
     - serious
     - After a core reset a request is accepted only once it has been seen low,
       counted from when the synchronizer holds real samples. A request left
       high is refused and acknowledged.
     - ``+test=mbist_reset``, with a core reset while the request is high and
       TCK is stopped
   * - R14
     - In the last period the drain of band 3, paced by the output at 16 cycles
       a group, ends at about cycle 2,304 at the earliest, while the ADC rows end
       at about 2,050. Software that counts N + 10 periods starts the next run,
       the slot tables and realignment state are cleared, and the rest of line
       N - 1 is lost without ``out_last``. Tests that wait for ``out_last``
       pass.
     - serious
     - A START is refused, with START_REFUSED set, until no run is active, the
       datapath is empty and the last output word has been accepted. A run ends
       only with the accepted ``out_last`` of its last line.
     - ``+test=mbist_imaging``, with a START written while the last line
       leaves
   * - R15
     - The ring node raises its request with address 5 and data 0x3C, and the
       core's first synchronizer flop captures it. A ring-only reset then clears
       request, address and data, the core still delivers the captured request,
       and it writes 0 to address 0, or a mixture of old and cleared bits near a
       clock edge. A core-only reset does the same to read data on its way back.
     - serious
     - The handshake's address, write-data and read-data registers have no reset
       and load only for a new transfer, and each minimum reset length covers
       the other side's synchronizer.
     - ``+test=reset_min``, with each reset in each cycle of a transfer, where
       the register must hold the old or the new value and no other register
       may change
   * - R16
     - The run ended with the last ``out_last``, while period N + 9 could still
       owe dropped rows. Between two of them every partition is idle, so a
       START was accepted while a row request was in its handshake, and the new
       period counter withdrew or renumbered the request. In the model, N = 1,
       line 0 is output and START is accepted with three requests of the last
       period still to come.
     - serious
     - RUN_ACTIVE falls only once the last ``out_last`` and all 32 requests of
       period N + 9 have been accepted. START and a march request both wait
       for it.
     - the line protocol model, and ``+test=warmup``, which holds ``row_ready``
       low in the last period and writes START once STATUS.IDLE reads 1


Release 1.2 ECO
===============

The ECO plan (design specification, section ECOs) was reviewed before its
scripts ran on the released top, by a reviewer who had no part in it and had
the requirements, the change request and the plan. E1 to E14 are its findings.
Each is fixed in the plan, the specification or the ECO's scripts. The ``eco-``
targets and ``eco/`` files named below are those of release 1.2's commit
4f2bcd9; from release 2.0 the same checks run on the rebuilt top under their
plain names.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Nothing routes what the last timing repair adds. A delay cell put in
       front of ``line_count[k].SCD`` for shift hold keeps two unrouted nets,
       the GDS has an open there and the parasitics leave them out.
     - serious
     - The repair session legalizes its new and resized cells with every
       other cell locked, and routes their nets again with antenna rounds. The
       final stage extracts and times the result.
     - sign-off's routing, lvs and parasitics checks of the ECO'd top
   * - E2
     - The cones come from an unbuffered netlist. The 0x09 select drives all
       16 ``cfg_rdata`` bits (fanout 16 against the limit of 8), and each new
       register adds a load to its neighbour's scan enable and reset nets.
     - serious
     - New nets over the limit drive their loads through buffers in groups of
       8. Reused signals, reset and scan enable are taken from a copy with room
       for the new loads, or through a buffer. The repair session repairs slew,
       load and fanout before timing.
     - sign-off's electrical check of the ECO'd top
   * - E3
     - Reuse by random values fails exactly for the changed read bits: the D
       function of ``cfg_rdata[k]`` changes only for a read of 0x09 with
       ``line_count[k]`` at 1, about one value in 1,024, and 2,048 values miss
       it with a probability of about 0.13 a bit.
     - medium
     - A net whose cone reaches a new register is never reused, and a register with such a cone counts as changed. Other nets are reused only where an exhaustive run over at most 20 inputs proves them equal.
     - sign-off's equiv and rtl checks of the ECO'd top
   * - E4
     - The new register could be fed ahead of the hold delay cells of the link
       that it splits, so the skew between the two old registers falls on a
       link without delay.
     - medium
     - The link is cut at the old register's scan input, so its delay cells
       stay in front of the new register. Hold is repaired with ``scan_en``
       free, as in the flow.
     - sign-off's slack check in shift mode, and the chain flush
   * - E5
     - No step writes the ECO'd top's chain file. With release 1.1's file the
       flush of a chain with 8 new registers sees its pattern 8 shifts late.
     - medium
     - The chain file is written from the ECO'd database, and the flush and
       the hand-off views take that file.
     - ``make eco-checks`` (chain flush through all 24 chains)
   * - E6
     - The ECO could overwrite its own start, the frozen top's
       ``6_final.odb``, and the frozen check would compare the ECO'd top with
       itself.
     - medium
     - The ECO works in its own folder under ``build/eco`` with targets of its
       own, and copies its start from the frozen top.
     - sign-off's frozen check, and the frozen top's own sign-off
   * - E7
     - A clock leaf read once could take two new registers beyond its fanout
       of 8.
     - low
     - The leaf's pins are counted again after every addition.
     - sign-off's electrical check, and the clock report of the ECO'd top
   * - E8
     - The specification did not say how RUN_ACTIVE's fall relates to the last
       count, so "never meet" and the count at the end did not follow.
     - low
     - The specification states that RUN_ACTIVE falls at least one edge after
       the last line is counted.
     - ``+test=workload`` and every imaging run (count read after RUN_ACTIVE
       falls)
   * - E9
     - With RUN_LINES written during a run, LINE_COUNT ends at the latched N,
       not at what RUN_LINES reads.
     - low
     - The specification compares with the latched N.
     - every imaging run
   * - E10
     - The first packet after a core reset returns the previous read's answer,
       not LINE_COUNT's 0.
     - low
     - The specification says where that read's answer comes back.
     - ``+test=reset_alone``
   * - E11
     - The table of meeting requests had no LINE_COUNT rows.
     - low
     - Rows for a read with the counted handshake, a START with a count and a
       core reset with a count.
     - ``+test=mbist_imaging`` and ``+test=reset_alone`` (reads at the
       handshake edge and two edges after it)
   * - E12
     - ``out_ready`` also reaches the packer's ``line_done`` register, which is
       neither an output nor a skid register (so already in release 1.1).
     - low
     - The specification and the port budget name ``line_done``.
     - sign-off's port budgets, unchanged
   * - E13
     - The patch for the final-netlist MBIST and TAP bench was not named, and
       that bench would fail on the new IDCODE.
     - low
     - ``eco/idcode_final_tb.patch``, applied by ``make eco-sources``.
     - ``make eco-final-mbist``
   * - E14
     - Software on the ring can't tell release 1.2 from 1.1 after a reset: ID
       reads 0x5C7D and 0x09 reads 0 in both.
     - low
     - The specification and the integration notes say that only the TAP's
       IDCODE tells them apart at any time.
     - ``+test=tap``


115 MHz grade
=============

The plan for the 115 MHz grade (design specification, sections Timing at 115 MHz
and Top regions) and its RTL changes were reviewed by a reviewer who had no part
in them and had the requirements, the plan, the interface and the RTL. S1 to S5
are the findings. Each is fixed in the RTL or the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The last row request of a run (period N + 9, row 31, a dropped row) is
       handshaken at edge H. RUN_ACTIVE falls at H + 1, the partitions take the
       descriptor at H + 1 and lower ``stat_idle`` at H + 2, and the top's
       registered copy falls at H + 3. A START or a march decided at H + 2 or
       H + 3 is accepted while every partition holds a row to take. With the
       flags unregistered the window was H + 2 alone. In a copy of the bench
       with ``row_ready`` held before that request, both new assertions fire.
     - minor
     - RUN_ACTIVE falls only once the last descriptor has been sent
       (``row_sequencer``). A decision from H + 1 to H + 6 is then refused.
     - ``make start-after-run``: a START and an MBIST start decided at each of
       H + 1 to H + 6, each checked to land on its edge and to be refused, with
       the held request and the next run unchanged; its self-test fails on the
       RTL without the fix at H + 2 and H + 3. The two RTL assertions on START
       and march starts run in every bench run.
   * - S2
     - The SRAM read path's room at 105 MHz was quoted as 1.1 ns; 9.523 - 0.3 -
       7.80 - 0.46 gives 0.96 ns.
     - minor
     - About 1.0 ns.
     - this review
   * - S3
     - The reset lengths were still worked at 105 MHz. At 115 MHz 24 ``clk``
       cycles are 208.7 ns, not 228.6 ns, and the margin over 4 ``tap_tck``
       cycles falls from 28.6 to 8.7 ns. 4 ``ring_clk`` and 4 ``tap_tck`` cycles
       are 18.4 and 23.0 ``clk`` cycles.
     - minor
     - The figures at 115 MHz. The conclusions hold.
     - ``+test=reset_min``
   * - S4
     - The plan said a START decided just after the partitions go idle comes one
       cycle later. It is refused: the top's busy flag falls at edge B, and a
       START decided at B + 1 sets START_REFUSED, where release 1.2 took it.
     - minor
     - The specification and STATUS.IDLE say so. Software waits for
       STATUS.IDLE before a START.
     - ``+test=warmup``, which writes START once STATUS.IDLE reads 1
   * - S5
     - The plan said the last period requests only dropped rows. Row 3 of
       period N + 9 is band 3, stage 7 of line N - 1, and it is kept.
     - minor
     - The sentence is replaced by the descriptor rule of S1.
     - ``+test=workload``
