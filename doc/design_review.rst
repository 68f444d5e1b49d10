=====================
ccr design review
=====================

.. sectnum::
   :suffix: .

Review of the plan
==================

The architecture was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Every finding
was fixed in the *Collective chunk router specification* and the *ccr
interface specification*. The findings are listed in the following table with
the test or run that covers each. Testbench runs are named as in the
specification, section 10. Later changes to the architecture get the same
review and add rows here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - With slot ``base + ((chunk div 4) mod count)``, chunks 0 and 16 share a
       slot, and a staggered order stops every link without an error.
     - high
     - Slot ``base + (chunk div NUM_BANKS)`` without wrap. A chunk out of range
       is an error, and valid ranges may not overlap.
     - Murphi slot model with crossed orders, reuse run with crossed orders at
       the smallest slot count that holds the chunks
   * - O2
     - A rank starting the next collective's chunk 0 joins the previous one's
       slot, and an early all-gather source overwrites a shard still being
       pulled.
     - high
     - A reduce first flit joins only an unowned slot with its rank bit clear,
       a shard claims only a free slot, and each rank finishes a collective
       before the next.
     - Murphi slot model with a one-bit chunk index, reuse run with one rank a
       collective behind and the models' counterexamples 9 to 13
   * - O3
     - Results leave through a bank queue, and an egress link without credits
       fills it and blocks other ports' results.
     - high
     - Results are written back as BF16 rows and served from the slot with
       write-through, like a one-target shard.
     - starve run, one link without credits for 200 cycles in a reduce-scatter
   * - O4
     - Finals of two groups for one port interleave their results and
       trailers on one link.
     - medium
     - An egress port serves one slot at a time, results then trailer.
     - reuse run with two groups' finals to one port, contiguity checked in
       every run
   * - O5
     - A slot freed at the final rank's last grant is reclaimed before its
       trailer is built, which then reports the new order.
     - medium
     - The slot is freed only after its trailer is sent.
     - reuse run with back-to-back collectives in lockstep, against the model
   * - O6
     - Link 3's data reaches decode before link 0's write of its group and is
       dropped.
     - medium
     - A write orders only the later flits on its own link, and each link
       writes a group before its own data.
     - table run with another link's data overtaking a write
   * - L1
     - A single-rank contribution is both first and final, writes FP32 and
       reads a stale partial.
     - medium
     - It reads nothing and is rounded alone. Full maps are defined against
       the mask, less the source for a shard, and a shard without targets is
       freed at ``last``.
     - fp run with single-rank reduce and all-gather groups
   * - L2
     - A write moves a live group's range, or a parity error turns a shard
       into a table write, and slots are stranded silently.
     - high
     - Parity is checked at decode, each link keeps its open chunk's entry,
       and a write to a group with a claimed slot or an open chunk is dropped,
       all with an error.
     - errors run with an op-bit flip, table run with rewrites of a group with
       a claimed slot and of one with an open chunk
   * - L3
     - A slot table behind an idle clock gate keeps its state through reset,
       so ``mgmt_idle`` stays low and old partials are reused.
     - high
     - Every clock-gate enable is forced on while ``rst_n`` is low.
     - reset run with one bank idle and a slot held, checking ``mgmt_idle``
       and the drop of an unconfigured group
   * - L4
     - The egress credit count returns to its initial value while the
       downstream still holds flits, and scan shift drives the link outputs.
     - high
     - Partners reset their credit counts at the same edge, a reset follows
       scan shift, and ``mgmt_idle`` includes all egress credits home.
     - reset run with credits outstanding. The scan shift simulation followed
       by a reset is not yet written.
   * - L5
     - A rewrite in mid-chunk drops flits 10 to 15, so ``last`` never frees
       the slot, and a drop beside a buffer release loses a credit.
     - high
     - A flit that breaks its open chunk, or a seventeenth flit, ends the
       chunk, and each link counts the credits it owes.
     - errors run with a mismatched tail, a 17-flit chunk and a drop beside a
       release
   * - L6
     - ``scan_en`` changes are untimed, a float64 model double-rounds, and the
       sign of a flushed result is unclear.
     - medium
     - ``shift`` times ``scan_en`` as data, the model uses integer
       significands with a sticky bit, and results are flushed after rounding
       with their sign.
     - fp run and a model test with FP32 ``0x3F808000`` plus BF16
       ``0x1C80``. Shift-mode timing is not yet run, and the flow does not yet
       repair hold in ``shift``.
   * - B1
     - Decode and slot eligibility in one cycle take about 1,090 ps at SS.
     - high
     - One more stage, so the buffer holds decoded fields and the request
       register the eligibility. Latency becomes 6 and 10 cycles.
     - placed timing at SS in ``func``. The admission slack script at global
       placement gives 13.0, 43.3, 21.8 and −2.8 ps for banks 0 to 3
       (placement estimate).
   * - B2
     - A one-flit final one cycle behind its predecessor is held by a window
       of four cycles and misses the 12-cycle bound.
     - medium
     - The write-back is forwarded to the operand register, so the window
       holds two grants.
     - latency run with one-flit chunks, Murphi bank pipeline model, hazard
       run with the models' counterexamples 1 to 3
   * - B3
     - SRAM clock pins of 25 fF on leaf nets give 108 ps of slew and 57 ps of
       skew, and every SRAM input fails hold at FF by about 45 ps.
     - medium
     - The 16 SRAM clock pins are tree sinks on their own leaf drivers, write
       masks are tied high, and two hold buffers per timed input are budgeted.
     - sign-off clock and hold checks at FF, not yet run
   * - B4
     - A path from ``rst_n`` to ``eg_valid`` has 20 ps, and one clock-gate
       level would use the 60 ps left on the south outputs.
     - medium
     - Reset is defined by sampling edges, link outputs come from registers,
       and south outputs are registered beside their pins on an ungated branch.
     - reset run, output timing at SS
   * - B5
     - Lanes with full sideband need about 187 wires per band across SRAM
       column 1, over the M6 tracks left by stacks on every supply stripe.
     - medium
     - Ports cross column 0 once, lanes carry a short tag, stacks go on every
       other stripe, the M9 pitch is at most 30 um, a track budget per band,
       ``EG_CREDITS`` of 12 and exponent compare in the operand stage.
     - workload run and placed timing at SS. Global-route congestion is not
       yet run.

Second review of the plan
=========================

A second reading of the plan against the requirements gave the cases in the
following table. Each was checked against the RTL as built, and every one
held.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Links start at different times. Link 0 writes group 3 and starts its
       chunk, then link 1 writes the same entry before its own data as the
       rules ask. The group has an open chunk, so the write is dropped with
       an error and only a reset recovers.
     - high
     - A write that repeats every stored field of the valid entry is accepted
       as a no-op, even while the group is in use. A differing write keeps
       the error.
     - model tests of repeats on a busy group and of skewed links, and the
       table run: link 1 repeats link 0's entry four cycles after its chunk
       opens and again while a slot is held, then a differing entry is
       dropped with an error. The run failed on the RTL before the fix.
   * - S2
     - A one-flit chunk of group 2 waits in link 0's buffer, followed on that
       link by a write that invalidates group 2 and one that gives its slots
       to group 5. Neither write sees an open chunk or a claimed slot. The
       buffered flit then claims a slot for the dead group, and group 5's
       chunk waits forever. A first flit decoded in the same cycle as a
       write on another link was also not seen.
     - high
     - A group is in use from the decode of a chunk's first flit until one
       cycle after its slot is freed. Each link exports the groups in its
       input register, open chunk, buffer and request registers, and the
       request register's copy is held one cycle after the grant to cover
       the lag of the banks' ``group_busy``.
     - model tests of a buffered one-flit chunk and of same-cycle data, and
       the table run: the issue's two writes behind a buffered one-flit chunk,
       a same-cycle write beside a first flit, and 128 invalidating writes
       from every link to every bank at each step from the input register to
       the claimed slot. The run failed (error missing, then a hang) on the
       RTL before the fix.
   * - S3
     - Two reduce groups X and Y with mask {0, 1}. Link 0 sends X, X, Y and
       link 1 sends Y, Y, X, each finishing a collective before its next.
       Each link's second first flit waits for a slot that the other link's
       queued flit must complete, and both stop with no error.
     - high
     - Ranks that share several groups send those groups' collectives in one
       common order (*ccr interface specification*, section 2). The slot
       model has a second group under that rule.
     - Murphi slot model with two groups, and the same model without the
       rule, which deadlocks. The reuse run sends two groups in one common
       order with the links 1 to 8 cycles apart.

Findings after the RTL
======================

The findings in the following table came from the testbench, from measured
figures and from probes of the RTL, not from a review of the plan. A row
without a fix is open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-flit chunk of group *g* sits decoded in its link's buffer behind
       a first flit that waits for a busy slot. Another link's write to *g*
       sees no open chunk and no claimed slot, and is accepted. The chunk then
       claims its slot with the old entry.
     - medium
     - Fixed as S2 below.
     - as S2
   * - R2
     - Each SRAM's pull pick is round-robin over the ports that request in
       that cycle, and a port requests only now and then. A probe with another
       slot-choice timing saw one port wait about 110 cycles for a row.
     - medium
     - Fixed in the closure batch: the pull pick is fair, with per-row
       waiting marks, and the wait is derived at most 23 cycles while every
       row is written (*ccr specification*, testbench section).
     - starve run, including every port pulling one bank
   * - R3
     - The workload run measures ``gather_link_pct`` at 69.89 against the goal
       of 98. An oldest-claim-first slot choice with 16-bit claim stamps
       reached 85.8 to 87.7 with every run passing, at about 26,000 cells per
       bank.
     - high
     - Fixed in the closure batch: shards packed two flits per row and
       readable half by half, and egress in one order of readiness. The
       workload run gives 98.37 (``make bench-local``, commit e5d31ba and
       later).
     - workload run
   * - R4
     - A 16-flit shard sent back to back gives 18 cycles for its last row,
       and two ranks' first flits for one reduce chunk at one edge give up to
       14 cycles for the final.
     - medium
     - The bounds are stated for flits sent no faster than every other cycle,
       and two first flits at one edge count as contention (*ccr interface
       specification*, section 8).
     - latency run, with flits every other cycle
   * - R5
     - A result row that a busy port pulls at its write edge reaches the
       partner in 13 cycles, because a pull takes three edges to the lane.
       This is derived from the RTL's edges and was not measured.
     - low
     - None. It arises only with the port busy with other slots, which is
       contention.
     - no test
   * - R6
     - The in-use vector of S2 counted a request register's group through
       the bank's ``req_full``, which crosses the die into the link's logic
       and then the write check, and that check ended at the group table's
       clock-gate enables. Placed at SS with ideal clocks it failed by
       283.2 ps, and after the tree the enables lose about 150 ps more.
     - high
     - Banks register their request registers' groups, links keep the group
       moved at the last edge, and the write check ends at the entries' D
       inputs behind a coarse gate enable (466fb82).
     - all testbench runs, coverage and mutants on 466fb82. Its timing
       awaits the next layout run.
   * - R7
     - With ``EG_CREDITS`` = 8, the credit loop's length, a port that sends
       in every cycle never holds two credits, so it never pulls the row four
       beyond, and each row not taken by write-through arrives after the link
       has gone idle. The gather run with 5 banks and the partner of the
       *ccr specification*, section 4.2, gave 95.72% of link cycles against
       98.
     - high
     - The row four beyond may be pulled while the expected row is fully
       held and the port holds two credits, or one while a credit pulse
       returns in that cycle (*ccr specification*, section 3.7). The halves
       of the expected row then leave in that cycle and the next, and the
       answer reaches the lane four cycles after the pull is chosen, so the
       entry is free before the answer arrives. A bar of one credit alone
       would let an answer overwrite a half that waits for a credit when the
       partner stalls, and was not taken.
     - gather run at 5 banks and 8 credits (``make bench-params``, 98.78%
       on af31dfa), with the scoreboard comparing every egress flit in that
       run and in the random run at those parameters; the workload case of a
       written shard pulled behind a held shard
   * - R8
     - In scan shift the clock-gate test enable loads the slot table and the
       egress copies outside their functional enables, so the bank's and the
       egress port's assertions on copies stopped the simulation from eight
       edges after ``scan_en`` rose, before the reset that must follow shift.
     - medium
     - The assertions are held off from the edge after ``scan_en`` is sampled
       high until the local reset ends (*ccr interface specification*,
       section 11, states that the outputs mean nothing in that time). The
       flag has no fanout into logic.
     - reset run, which ends with twelve rounds of scan shift in mid-traffic,
       each followed by a reset and checked traffic, at both parameter sets

Review of the changes after the first full pass
===============================================

The first full pass showed the table-write check over the period, the reset
unable to reach the clock-gate enables within its budget, and the all-gather
link figure at 70%. The plan was changed to a shared, pipelined table-write
port, a registered reset with the ingress credits returned after it, clock-gate
enables from registers, and shards packed two flits per row with an egress
order by readiness. The cases in the following table were found by reading the
requirements and the changed plan. Each was fixed in the plan before the
specification was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A write of group 3 followed at once by the first flit of a group 3
       chunk on the same link. The flit is decoded at buffer entry while the
       write is still in the shared port's check, so it is dropped or decoded
       with the old range.
     - high
     - Flits that enter a link's buffer while that link has a write pending
       wait undecoded and are decoded in order at the buffer head once the
       write has been applied or dropped.
     - table run (data 1 to 3 edges behind a write, with the old entry
       invalid, of the other operation, another mask or too short a range)
   * - C2
     - A 3-flit shard in packed rows with a port that joins after the first
       write. A pull of the half-written row returns a stale high half, a
       write-through of the high half is sent as the low flit, and a rule that
       waits for both halves never releases the last row of an odd-length
       shard.
     - high
     - The slot table counts written flits and records the length at ``last``
       or at an error end. Every write-through and pull answer names its
       half, and ``last`` follows from the length.
     - hazard run (shards of 1, 2, 3 and 5 flits and error-ended shards of 1
       and 3, with the target joining at 17 offsets)
   * - C3
     - A shard with a one-cycle gap between flits 2k and 2k+1 and a port that
       pulls. Waiting for the whole row gives 10 cycles, and 11 if the window
       holds flit 2k+1.
     - high
     - Rows are readable half by half, and shard writes stay out of the
       read-modify-write window, which holds reduce rows only.
     - latency run (1 to 4 idle cycles between flits 2k and 2k+1, every flit
       within 9 cycles)
   * - C4
     - Reduce groups A (ranks 0, 1, 5) and B (ranks 0, 2, 5), chunk 0 in bank
       0 for port 0, ranks 0 and 5 sending B, B, A. An egress order by claim
       makes port 0 wait for slot A, which waits for flits behind B's second
       collective, whose slot only port 0 can free.
     - medium
     - The common egress order is the order in which slots become ready to
       serve, never the order of claim.
     - reuse run (that case, completing without deadlock)
   * - C5
     - A reset in mid-traffic with 3 flits in an ingress buffer and 7 credits
       owed downstream. A partner that is not reset with the block duplicates
       credits on both links.
     - medium
     - Every link partner is reset by the same ``rst_n`` and leaves reset no
       later than the block. The shortest ``rst_n`` pulse (8 edges) covers
       the reset pipeline and the credit loop.
     - reset run (that case, then exactly 12 egress flits per link to a
       partner that returns no credit)

The specification written from the changed plan was then read against the
requirements alone, by working cycle-level cases through it and recomputing
its budgets, before the RTL was written. The findings are given in the
following table. Each was fixed in the specification before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Flits behind a table write are decoded at the buffer head at one every
       three cycles, below the port rate of one every two, so the link never
       catches up and a sustained workload that starts with a write on every
       link runs at two thirds of the reduce rate.
     - high
     - Waiting flits are decoded in order at one a cycle from a copy
       register, so the link catches up. The flit right behind a write reaches
       its bank three cycles late, and the interface specification states
       that the latency bounds do not hold for it.
     - table run (two 16-flit shards behind a write, every row within 12
       cycles and the first exactly 3 late) and workload run (a write on
       every link ahead of its contributions, 99.42% of bank cycles)
   * - N2
     - An idle port that took a slot in a bank in the last three cycles
       cannot take a new slot announced there, misses the write-through and
       pulls, giving 11 to 17 cycles for a shard and about 19 for a result.
     - high
     - Each announcement carries, per wanted port, whether an older untaken
       slot of that bank wants the port. A port with an empty window takes
       the announced slot at once when none does.
     - latency run (two one-flit shards 2 to 10 edges apart, and a reduce
       final 2 to 5 edges after a 7-target shard)
   * - N3
     - Another port's pull answer takes the lane and drops the write-through
       that an idle port waits for, giving 10 to 12 cycles.
     - high
     - The shard write-through keeps the lane, and the displaced pull answer
       counts as refused.
     - hazard run (a port pulling SRAM 0 while a shard for an idle port is
       written there, at 32 offsets)
   * - N4
     - An announcement in the cycle of a search result is lost, and the slot
       is never served or freed.
     - medium
     - An announcement in the result cycle counts as the candidate.
     - latency run (a shard announced 1 to 6 edges after a take in its bank
       while both windows are in use)
   * - N5
     - Two-flit contributions one edge apart give a 13-cycle final, and the
       interface's "up to 14" for same-edge first flits is 2n + 10.
     - medium
     - The reduce bound's condition is stated from the admission's join
       spacing, and same-edge first flits give 2n + 10 cycles.
     - latency run (every row of the specification's final-row latency table)
   * - N6
     - A refused pull repeated every four cycles locks in phase with one
       contributor's reduce reads and is refused for about 256 cycles.
     - medium
     - Each refused row waits on its own and is repeated every other cycle,
       and the waiting pointer moves only on delivered answers. A first fix
       kept one repeated flit per window, and the starve run's case failed
       on it (212 silent cycles against 20) until this rule.
     - starve run (8 ranks streaming into bank 0 while a port pulls there, each
       flit within 20 cycles of the one before)
   * - N7
     - The egress port sends nothing for one cycle after each slot's last
       flit, which caps 16-flit shards at 94.1% of link cycles.
     - high
     - A slot ends in the cycle of its last flit, and the next slot's first
       flit follows at once.
     - workload run (no empty cycle after a slot's last flit, and
       ``gather_link_pct``)
   * - N8
     - The row four beyond leaves three cycles, one too few, to repeat a
       refused pull.
     - low
     - The row four beyond is pulled while the expected row is sent.
     - workload run (full-rate pulls beside a reduce read, and two ports
       pulling one SRAM)
   * - N9
     - The common order breaks for a shard and a result ready at one edge,
       and for an older slot hidden behind an offer not yet known.
     - low
     - A result is ready one edge after its completing grant, as a shard,
       and the order is defined among known slots.
     - reuse run (ready edges known, order of readiness, lower bank first
       on ties)
   * - N10
     - A shard write can wait more than the one cycle stated.
     - low
     - The shard write waits until its SRAM takes no reduce write-back at the
       edge after its grant.
     - hazard run (a 4-flit shard behind two write-back streams on one SRAM)
   * - N11
     - The reason for four banks assumed one flit per row.
     - low
     - The bank count rests on the reduce rate, one contribution per bank per
       cycle.
     - none (document)
   * - N12
     - Four strap pairs about 28 um apart do not divide the 94.3 um between
       the column centres within the 30 um limit.
     - low
     - The strap pitch is derived again with the power grid (section on the
       power grid in the specification).
     - IR drop of the next layout run
   * - N13
     - The column 1 track budget left out the rail via stacks in the gap
       beside each macro.
     - low
     - The budget counts the stacks in the gap and the M4 tracks there.
     - global-route congestion of the next layout run
   * - N14
     - An odd-length shard reads a row whose high half was never written,
       contrary to the interface's reset rule.
     - low
     - No half row is sent before it is written.
     - hazard run (1-, 3- and 5-flit shards after a reset over an old
       16-flit shard in the same slot)
