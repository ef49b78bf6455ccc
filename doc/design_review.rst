==================================================
Twine-LU panel factorization engine: design review
==================================================

1. Findings
===========

The plan was worked through concrete cases before design work. Each case
below failed on the plan as first written, and each fix is part of the
specification. The last column names the bench or flow run that checks
the fix.

.. list-table:: Design review findings
   :header-rows: 1
   :widths: 5 40 8 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Check
   * - O1
     - With one drain register per PE, accumulator 0 swaps at cycle 64 of an
       8x16 pass and accumulator 1 needs its C at cycle 65 from the same
       register. The chain was 8 deep for 16 results a column.
     - high
     - Two drain registers per PE, one per accumulator, and a chain 16
       deep that holds still in the swap window.
     - Tile bench ``+test=passes``, with back-to-back passes and a distinct
       C per accumulator, checked result by result.
   * - O2
     - A 16-row rank-one pass needs 16 scaled elements within 9 cycles, and
       the single multiplier gives one a cycle, so the first pass starts
       at cycle 27.
     - high
     - Rank-one passes are 8 rows on one accumulator, one element a cycle.
       The array skew row is in the turnaround budget.
     - Pivot turnaround measurement on RTL for every leaf column of a
       256x64 panel, 24 cycles at most.
   * - O3
     - The leaf swaps whole rows and the node swapped its right half again,
       so bank 1 returned to its old order and P A was not L U.
     - high
     - Nodes have no swap step. The leaf's swap covers all columns.
     - Top bench runs with off-diagonal pivots (16 and 64 columns),
       P A = L U bit for bit against the model.
   * - O4
     - L 256x32, U 32x32 and C 256x32 need 17,408 values and the banks
       hold 16,384, so the first write-back overwrote U.
     - high
     - Schur update as its own command, with L and U in the banks and C
       streamed in on ``ld_`` and out on ``st_``.
     - Workload run of the top bench, with ``FIGURE schur_cycles`` at most
       4,600 and ``FIGURE array_macs_per_cycle`` at 64.
   * - O5
     - At 6 columns, 3 passes of 12 columns for 32 columns give
       96 x 64 = 6,144 cycles before fill and drain, above 6,200 with them.
     - medium
     - Transposed mapping at 6 columns, 88 passes and about 5,670 cycles,
       with the overhead derived as about 40 cycles.
     - The same workload run, if the first synthesis sets ``COLUMNS``
       to 6.
   * - L1
     - With the sequencer idle every clock gate is off, so gated registers
       never see the synchronous reset and ``st_valid``, ``ld_ready`` and
       the PE tags keep X or 1.
     - high
     - Every clock gate is enabled during its domain's reset, and the
       tiles force their ``col_ctrl`` enables on.
     - Four-state Icarus reset simulation with no unknown control output,
       and gate-level bench runs from random and all-ones starts.
   * - L2
     - A ring reset alone flipped the toggle and replayed the last
       command, a core reset alone restarted an aborted command, and a
       command written just after ``rst_n`` fell was acknowledged and lost.
     - high
     - Each reset is synchronized into the other domain and clears both
       ends of each crossing. Core registers are answered after the
       core's acknowledge, with error 5 after a time-out.
     - Top bench runs with each reset alone and both together, in each
       cycle of a crossing, and an access in the first cycle after each
       reset.
   * - L3
     - With the pivot in row k+1, a preload during the search put the
       pivot row where old row k belongs, and a preload after the search
       missed 24 cycles.
     - high
     - The first pass is preloaded in pre-swap order, the swap is applied
       at write-back by address, and the other banks swap in the
       background.
     - Top bench runs with the pivot in rows k, k+1, k+8 and the last row,
       and the pivot turnaround measurement.
   * - L4
     - ``st_ready`` falls with 4 or more beats in flight over the 330 um
       path, and no buffer held them.
     - high
     - A 5-entry skid buffer in the south band, with store reads issued
       against its credits.
     - Top bench store and Schur runs with random ``st_ready``.
   * - L5
     - The ring cannot refuse a flit, so flits during or just after a ring
       reset were taken and dropped.
     - medium
     - The ring is reset as a whole, and no flit reaches the node before
       the fourth ``ring_clk`` edge after ``ring_rst_n`` rises (S5).
     - Top bench ring reset run with a flit on that edge.
   * - B1
     - An east-slice register at insertion I, the next tile's west-slice
       register at I + 80 ps and 30 ps of pin balance gave 110 ps of skew
       and about -82 ps of hold at FF on 1,680 hop bits.
     - high
     - Slice insertion matched to 40 ps, tile pins balanced to 20 ps, tile
       input hold budgeted for 60 ps with the hold cells in the tile.
     - Flat timing at FF across the hierarchy, and the skew script (80 ps
       in a tile, 100 ps across tiles).
   * - B2
     - The loop budget treated 2.5 ns as one pool, but each stage has its
       own cycle of about 1,070 ps, and add, normalize and round in one
       stage is about 1,180 ps at SS.
     - high
     - Stage 1 compares, aligns and adds with leading-zero anticipation,
       and stage 2 normalizes and rounds, with SLVT planned in the loop.
     - Placed tile timing at SS within 5% of the period, then sign-off
       slack.
   * - B3
     - The top units summed to 17,000 cells before spine, lane and capture
       registers, swap registers and 2,136 SRAM input hold cells, above
       16,000.
     - high
     - Units re-derived (about 19,500 cells and 4,300 hold cells), one
       shared swap register, SRAM clocks joined to the register tree.
     - Cell counts of the first synthesis of each level, and top placement
       after the clock tree.
   * - B4
     - An 8 um SRAM pin channel has 513 vertical tracks for 523 pins,
       before hold cells and bank logic.
     - medium
     - Nets escape over the macro body on M5 to M7, the M5 straps over the
       SRAMs are sparse, and the channels are soft-blocked.
     - Placement and global route of the top, with its overflow map and a
       picture of the SRAM row.
   * - B5
     - At 6 columns the overhead of 60 cycles in the plan missed 6,200.
     - medium
     - As O5.
     - As O5.

A second reading of the plan found the cases below. Each one was open in
the plan as written, and the specification now states the rule that
closes it. The design already followed each rule, so no RTL change was
needed, and the check in the last column was added to show it.

.. list-table:: Second review findings
   :header-rows: 1
   :widths: 5 40 8 30 30

   * - No.
     - Failing case
     - Severity
     - Rule
     - Check
   * - S1
     - A 100-cycle ``st_ready`` stall as a drain starts, or a 100-cycle
       gap in ``ld_valid``, could let the next last-k tag swap undrained
       results or a missing C into the accumulators.
     - high
     - A stall of any length on either stream only delays a Schur
       command. No tag swaps a drain register before its results have
       left and its next C has arrived.
     - Top bench ``stalls``: 100-cycle store stalls and load gaps in every
       pass of a 256-row update, bit for bit against the model.
   * - S2
     - A node answer and a through flit could need ``ring_out`` in the
       same cycle, and a second request to a busy node had no defined
       outcome.
     - medium
     - Through flits always go first and the answer waits in a one-entry
       register. One request is outstanding per engine, and a second is
       dropped and sets ``RING_STATUS.overrun``.
     - Top bench ``ring``: through flits timed to meet the answer, and
       back-to-back requests from a polling host.
   * - S3
     - A core reset during a crossing cleared both toggles, which the
       node could read as a completed acknowledge and answer success.
     - high
     - A request that sees the core reset before its acknowledge is
       answered with error 4, never success.
     - Top bench ``sweep_core``: a COMMAND write with ``rst_n`` asserted
       in each cycle before the core takes it.
   * - S4
     - A ring reset alone could leave the core end of an idle, gated
       crossing uncleared, so the next STATUS read returned stale data.
     - high
     - Either reset clears both ends of every crossing. The crossing
       registers run on ungated clocks.
     - Top bench ``reset_ring``: STATUS reads after ring resets with the
       core idle.
   * - S5
     - With two synchronizer stages, a first stage that misses the first
       ``ring_clk`` edge after ``ring_rst_n`` rises drops a flit sent on
       the third edge.
     - medium
     - The first flit may reach the node on the fourth edge (synchronizer
       depth plus two).
     - Top bench ``reset_ring`` on the fourth edge, and ``make
       reset-sync``, with a first stage that misses edges at random.

The top's clock structure of specification section 6.1 was reviewed before
its first run from the requirements and the specification's clocking
sections only. The findings are listed below.

.. list-table:: Clock structure review findings
   :header-rows: 1
   :widths: 5 40 8 30 30

   * - No.
     - Case
     - Severity
     - Action
     - Check
   * - C1
     - The vertical hop between tile rows 1 and 2 shares only the trunk
       and the first H-tree level. With 5% OCV on the rest of the H-tree
       and the tile trees, it needs about 100 ps of hold at SS against the
       tile's 60 ps input budget, and its skew reaches about 93 ps of the
       100 ps limit.
     - high
     - The H-tree splits west and east first, so the row 1 to row 2 pairs
       of one column share its first level. No change to the tile.
     - Flat timing (make own-flat-timing), hold at SS and FF on the hops,
       and skew across tiles from the flat run (make own-skew), at most
       100 ps.
   * - C2
     - The register mean was set from the tile's latest register
       (``max_clock_tree_path``), about 13 ps after the tile's mean.
     - high
     - The target is the tile pin mean plus the middle of
       ``min_clock_tree_path`` and ``max_clock_tree_path``.
     - Clock report after the tree (reports/4_clock_SS.txt), register
       mean against the target.
   * - C3
     - A register behind two gates would arrive about 70 ps late, and
       padding that is not shared adds OCV to the paths around it.
     - high
     - Every top register is behind at most one gate (RTL change), and
       the branch delays sit at the root of each gate's subtree or region
       buffer, never per leaf.
     - Tree log of the clock stage (one gate level, branch delays by
       root), clock report spread by region.
   * - C4
     - Nothing bounded the offset between regions or the spread of the
       SRAM clock pins.
     - high
     - Every gate and region branch is evened to one mean, so the region
       means lie together. The SRAM pins are one balanced branch.
     - Clock report: region means and spreads, SRAM pin spread and lead.
   * - C5
     - With a 150 ps lead, the SRAM inputs need few hold cells, which
       contradicts the 4,300 planned in specification section 5.
     - medium
     - The planned count stands as the plan's ceiling, and the hold cells
       are reported by cause.
     - Hold cell report by cause after repair and routing, cells on SRAM
       inputs against 4,300.
   * - C6
     - The lead moves hold from the SRAM inputs to the read capture
       registers (up to about 27 ps at SS with the early derate), and the
       rule of section 6.1 for reads was stated wrongly.
     - medium
     - The rule is restated (a read needs hold cells where its wire and
       logic are shorter than the lead less the early clock to output).
     - Hold at SS and FF at sign-off, and hold cells on SRAM outputs in
       the hold cell report.
   * - C7
     - In ``shift``, tile scan outputs into top registers and the chain
       steps between tile rows are hold-bound paths across the H-tree.
     - medium
     - None before the run.
     - Sign-off hold in ``shift`` at SS, TT and FF, flat timing in
       ``shift``, and the scan shift simulation through every chain.
   * - C8
     - A port path has an ideal external launch, so its whole clock path
       counts, and the integrator must know the insertion at the ports.
     - medium
     - The insertion at the port registers is stated per corner in the
       integration datasheet.
     - Sign-off port budgets, and the Liberty model's clock tree paths
       against the routed top.
   * - C9
     - The scan capture cycle (``scan_en`` at 0, ``test_mode`` at 1) is
       not a timed mode, and ``scan_en`` is held by case analysis in both
       modes.
     - low
     - None in this pass.
     - Open.

The arrival-fed clock structure of release 1.2 (specification section 6.1)
was reviewed twice before its full run. The first review worked the
budgets of the change from the requirements, the specification and the
signed-off top's clock records, and its findings went into the structure
before the first trial.

.. list-table:: Review of the clock depth change
   :header-rows: 1
   :widths: 5 40 8 30 30

   * - No.
     - Case
     - Severity
     - Action
     - Check
   * - D1
     - The baseline mixed trial and signed-off figures. In the signed-off
       top the tile pins arrive at 718 ps with about 337 ps of tile-side
       delay, and the registers sit about 640 ps after the trunk's end. A
       register mean of 600 ps would leave at most 56 ps of tile-side
       delay.
     - high
     - Baseline measured on the signed-off databases. The target is
       written as H + A + 163.2 ps with A at most 100 ps, and fixed by a
       trial of the north band branch.
     - Baseline record, clock trial of the north band branch.
   * - D2
     - Feeding the channel registers from the nearest point, without
       delay, puts the drain shift register beside a tile about 115 ps
       ahead of that tile's registers, about 75 ps short of hold at SS.
     - medium
     - Branches are taken by arrival, and a channel branch carries a
       shared delay chain at its root.
     - Flat hold at SS and FF, hold cells at tile inputs by cause.
   * - D3
     - The SRAM lead was not derived again. A branch from the trunk's end
       reaches the SRAM pins too late for a lead of 140 to 150 ps.
     - medium
     - The SRAM branch is fed from the trunk's corner in the west strip,
       with a two-level tree, and the tile-side delay follows from its
       lead.
     - SRAM lead in the clock report, hold cells on SRAM inputs.
   * - D4
     - Without root delays the subtree means lay 117 to 420 ps apart in
       the trials, and port registers of one region sit behind a gate and
       on the free branch.
     - medium
     - Shared delay at region and gate roots stays. Only delay per leaf
       and long tile-side delay are ruled out.
     - Port register skew and region spread in the clock report.

The second review was made by a reviewer with only the requirements and
the specification's clocking, scan, floorplan and budget sections, on
the concrete cases of the structure: a west strip register across a tile
hop, a channel register beside a tile, stream port registers behind a
gate and on the free branch, an SRAM read, and shift mode. Its findings
are listed below.

.. list-table:: Independent review of the arrival-fed clock
   :header-rows: 1
   :widths: 5 40 8 30 30

   * - No.
     - Case
     - Severity
     - Action
     - Check
   * - R1
     - The tile's 60 ps input hold budget is spent on skew (40 ps of slice
       insertion and 20 ps of pin balance), so a tile-to-tile hop has no
       room for OCV on the part of the H-tree that the two tiles do not
       share, nor for hold uncertainty. About -13 ps on neighbours and
       -29 ps across the array centre were estimated at SS.
     - high
     - The tile is not changed in this release. The tile pins are kept
       balanced by dummy tap loads on every H-tree level, and the hops
       are judged flat.
     - Flat hold at SS and FF on every hop (``make own-flat-timing``),
       skew across tiles (``make own-skew``).
   * - R2
     - A west strip lane register into a west-column tile can see about
       58 ps of skew and 45 ps of OCV from a trunk-corner tap, more than
       the tile's input budget.
     - high
     - The top's hold repair times the tile inputs on the tile's view
       and repairs these paths at the top.
     - Flat hold into the west-column tiles, hold cells by cause.
   * - R3
     - "Within the spread of the tile registers" lets a channel register
       sit up to 80 ps early of a tile register.
     - medium
     - Each channel branch is aimed at the register target, the tile pin
       mean plus 163.2 ps, like every other branch.
     - Channel register arrivals in the clock report, flat hold on the
       ``col_ctrl`` and row reset pins.
   * - R4
     - Port registers sit on four branches, each within half a delay
       buffer of the target, so their skew can reach about 71 ps against
       62.5 ps. Output hold may need delay.
     - medium
     - None beyond the balance of the branches.
     - Sign-off port skew and port budgets at SS and FF.
   * - R5
     - The SRAM feed shares only the trunk up to the west strip corner
       with the bank logic, so OCV on the rest (about 47 ps) falls on
       every read and SRAM input.
     - medium
     - None in this release. The hold repair pays for it, and its cells
       are counted by cause.
     - Hold cells on SRAM inputs and on read paths.
   * - R6
     - The taps load particular H-tree nodes and skew the tile pins.
     - medium
     - Every net of one H-tree level carries as many tap inputs as the
       most loaded one, with buffers that drive nothing where no feed
       leaves.
     - Tile pin spread in the clock report.
   * - R7
     - The tap choice depends on the target, the target on the tile-side
       delay and the taps' load, and balance at SS alone says nothing of
       FF, where wire-heavy feeds keep their delay and buffer chains lose
       about half.
     - medium
     - The structure is built by a fixed procedure with ordered loops,
       and each branch's chain is chosen against its SS and FF errors at
       once.
     - Two builds compared byte for byte, branch means at SS and FF, SRAM
       lead at SS and TT.
   * - R8
     - The specification's figures did not close, and it gave no SRAM
       pin target.
     - low
     - The figures are restated from the trial that fixed them.
     - Clock report after the tree.
   * - R9
     - The SRAM view is typical only, so the 10% derate may understate
       the SS clock to output.
     - low
     - SRAM figures stay marked as estimates.
     - None possible without a slow SRAM view.

The spare cells and the metal-only change flow of release 1.3
(specification section 10.3, doc/flow.rst section 11) were reviewed
before the first trial base. The cases and their fixes are listed below.

.. list-table:: Review of the spare cells and metal-only changes
   :header-rows: 1
   :widths: 5 40 8 30 30

   * - No.
     - Case
     - Severity
     - Action
     - Check
   * - E1
     - A used spare flop put into the nearest chain link makes chain 8 or
       9 one flop longer, so it no longer inverts and no longer matches
       the datasheet's length. A link chosen by distance crosses branches
       (location order cost 5,001 shift hold cells in release 1.1, tree
       order 261), the shift hold at FF is already the worst at +7.1 ps,
       and a metal-only change can add no hold cell. Near the ring node
       the nearest link may be on the other clock's chain.
     - high
     - Spare scan flops are stitched in the base into their own clock's
       chain in the tree's order, so the released lengths include them
       and a change only rewires D. No synchronizer stage is on a chain.
     - Chain lengths and inversion in the datasheet, scan shift
       simulation, shift hold at FF on the base and the rehearsal.
   * - E2
     - A used spare flop hung on the nearest leaf adds up to 30 um of
       wire and a pin to a balanced leaf (one register moved on its leaf
       left its successor 9.2 ps short of hold at FF in an earlier clean
       stage). Its new D path needs hold repair, which a base-layer
       freeze forbids, and the spare kinds held no hold cell. Far from
       any register of a gate the nearest leaf can exceed 40 um (140 um
       gave 81 ps of clock slew against 60 ps).
     - high
     - Spare flops are clocked in the base from a leaf of their region's
       free branch, with the region split into sections of at most
       120 um. A gated flop becomes a mux enable. Each group holds 3 hold
       cells and two buffer drives, and the change flow repairs hold from
       spares only.
     - Clock slew, hold at FF and the rehearsal's hold repair from spares.
   * - E3
     - The base of record is never compared. A later rebuild at another
       thread count (the default is 4, the top runs at 8), with other tool
       versions, or with a GDS carrying its write time, is taken as the
       start of the frozen comparison, which then passes against a base
       that differs from the released one.
     - high
     - The GDS is written without a time stamp. The release record gives
       the thread count, the tool and kit versions and the hashes of the
       final database, DEF and GDS. The change's make rule compares the
       base with them and stops on a difference.
     - A rebuild from the release tag compared with the hashes, and the
       rule seen to stop once on a differing base.
   * - E4
     - A change that needs a new ``clk`` to ``ring_clk`` signal needs a
       synchronizer, whose stages have an asynchronous clear and whose
       first stage is on no chain. With only scan flops without clear as
       spares, the equivalence of resets, the reset rules and the
       crossing structure fail, and a sticky-bit rehearsal never meets
       the case.
     - medium
     - West strip groups hold two flops with asynchronous clear of the
       synchronizer's kind, on ``ring_clk`` near the ring node, on no
       chain. The rehearsal adds a bit through a new synchronizer.
     - The rehearsal's crossing, equivalence and reset runs.
   * - E5
     - Mapping each new gate to the nearest spare of its function fails.
       The patched RTL's synthesis is the whole top again, sharing no
       structure or names with the released repaired netlist, and uses
       kinds outside the spare mix (NAND3, AOI211, SLVT cells). A
       nearest-spare choice spreads a cone over groups 30 um or more
       apart with no resizing allowed, so setup fails.
     - medium
     - The changed cone is synthesized alone onto exactly the spare
       kinds, spliced in at named registers and nets, and placed whole in
       one group or two neighbouring ones by wire length and slack. The
       equivalence check then compares the result with the whole patched
       synthesis.
     - The rehearsal: cone size, groups used, setup and hold, equivalence.

2. Status of the checks
=======================

The state of each check is listed below with the run that gave it. The
runs are described in runs/README.rst.

.. list-table:: Check status
   :header-rows: 1
   :widths: 6 50 24

   * - No.
     - Result
     - Run
   * - O1
     - Tile bench ``passes``: 400 back-to-back passes with a distinct C per
       accumulator, 3,200 results checked one by one. Passes.
     - ci-3
   * - O2
     - Pivot turnaround 20 cycles on every one of the 64 leaf columns of
       the 256x64 panel, against 24, with the reciprocal pipelined to 13
       cycles.
     - ci-3
   * - O3
     - Top bench ``full`` (256x64, every pivot off the diagonal) and
       ``panels`` bit for bit against the model, with the pivots and
       STATUS. Passes.
     - ci-3
   * - O4
     - Workload run: ``schur_cycles`` 4,209 against 4,600 and
       ``array_macs_per_cycle`` 64.
     - ci-3
   * - O5
     - Not applicable: the first synthesis kept ``COLUMNS`` at 8, so the
       transposed mapping was not built.
     - unit-count-1
   * - L1
     - Four-state reset run with no unknown control output (XCHECK PASS).
       Gate-level runs of every bench run on the synthesized and the final
       netlists, from three random starts and from all ones: tile 8 of 8,
       top 24 of 24. Pass.
     - ci-3, tile-full-3, engine-full-1
   * - L2
     - Top bench runs with each reset alone, both together, and sweeps of
       the reset across every cycle of a core-register write. Pass.
     - ci-3
   * - L3
     - Top bench ``pivot_rows`` with pivots in rows k, k+1, k+8 and the
       last row. Passes. The turnaround of O2 includes the preload.
     - ci-3
   * - L4
     - Top bench ``panels``, ``schur_bp`` and ``stalls`` with random
       ``st_ready``, 100-cycle stalls and load gaps. Pass.
     - ci-3
   * - L5
     - Top bench ``reset_ring`` with the first flit on the fourth
       ``ring_clk`` edge, and ``make reset-sync`` with a first stage that
       misses edges at random. Pass.
     - ci-3, reset-sync-1
   * - B1
     - Open. Skew across tiles is 123.3 ps at SS and 84.2 ps at FF against
       100 ps, and flat hold at FF is -41.3 ps, all of it in the top's
       paths. Inside a tile the skew is 17.4 ps over the slice and port
       registers alone. The tile clock pins
       arrive 90 ps apart against the 20 ps of the plan.
     - flat-1
   * - B2
     - Routed tile at SS: setup WNS +16.0 ps, TNS 0, at sign-off.
     - tile-full-3
   * - B3
     - Open. Tile 12,303 cells at synthesis and 13,307 placed. Top 36,639
       at synthesis and 48,395 placed, with 8,296 hold cells from the
       top's clock spread, against the requirements' 16,000 (listed in
       signoff/pending).
     - tile-full-3, engine-full-1
   * - B4
     - Global route of the routed top without overflow, after the north
       band grew from 34 to 48 um. The overflow figures and the picture of
       the SRAM row are in runs/engine_full.rst and
       doc/images/lu_engine_sram_row.png.
     - engine-full-1
   * - B5
     - As O5.
     - unit-count-1
   * - S1 to S5
     - Top bench ``stalls``, ``ring``, ``sweep_core`` and ``reset_ring``,
       on the design before and after the RTL changes of this pass.
       Pass.
     - review-1, ci-3
   * - C1
     - Flat timing with every tile's SPEF: hold at SS +9.2 ps. At FF no
       tile-to-tile hop is among the 100 worst hold endpoints (worst
       -19.4 ps, a top scan shift path), and 50 of them are drain outputs
       of tile row 3 into the write-back capture (-10.9 ps at worst, open).
       Skew across tiles 25.7 ps at SS and 16.1 ps at FF, inside a tile
       17.4 ps over the slice and port registers alone.
     - full-3
   * - C2
     - Register mean 893.3 ps against the target of 907.4 ps (tile pin
       mean 744.2 ps plus 163.2 ps), at SS after the tree.
     - full-3
   * - C3
     - 46 gates, none behind another (``make gate-equiv``, tree log).
       Regions after the tree: north 81.7 ps, west 59.3 ps, south 71.1 ps,
       channels 53.0 ps of spread at SS, against the 60 ps of the plan.
       Open for the north and south bands.
     - full-3, gate-equiv-1
   * - C4
     - Region means 886.4 to 896.6 ps at SS; SRAM pins spread 1.8 ps, lead
       137.3 ps at SS and 81.6 ps at TT.
     - full-3
   * - C5
     - 114 hold cells on SRAM inputs after routing, against the plan's
       4,300.
     - full-3
   * - C6
     - No SRAM read capture among the hold misses; the worst setup path is
       a bank read (-123.7 ps at SS). Open with lu_engine:slack.
     - full-3
   * - C7
     - Hold in ``shift`` +9.2 ps at SS, -9.3 ps at TT, -19.4 ps at FF, all
       on top scan shift paths (open). The scan shift simulation of the
       routed netlists is in the full run.
     - full-3
   * - C8
     - Port registers within 27.8 ps of the mean; their insertion per
       corner is in the top's Liberty views (views/).
     - full-3
   * - C9
     - Open, not worked in this pass.
     - none
   * - D1
     - Baseline of full-9 in run baseline-1: tile pins 717.8 ps with
       340.7 ps of tile-side delay, H-tree's own arrival 377.2 ps,
       register mean 869.1 ps. North band branches at up to 306 ps of
       insertion are reached in time at A = 0 (arrival-2). The SRAM
       branch sets A at three buffers, 81.7 ps, and the register mean is
       640.7 ps against a target of 634.4 ps (arrival-11).
     - baseline-1, arrival-2, arrival-11
   * - D2
     - Channel registers at 643.5 to 649.5 ps at SS after the tree, with
       the target at 634.4 ps; 596.3 to 620.9 ps after routing, against a
       register mean of 619.3 ps (full-10). Flat timing of both levels
       passes: hold +7.8 ps at SS and +7.1 ps at FF in ``func``, every
       path included.
     - arrival-11, full-10
   * - D3
     - SRAM lead 142.4 ps at SS and 87.3 ps at TT after the tree
       (full-9: 139.2 and 81.6 ps), and 43.4 ps at FF (41.8 ps). After the
       ECO of arr-route-2, 574 hold cells stand on SRAM inputs, 408 of them
       from its 29 ps SRAM margin, against 2 in full-9's. After routing the
       lead is 124.3 ps at SS (full-9: 116.6 ps), and the finished top has
       576 SRAM input cells (full-9: 20), within its 3,051 hold cells.
       Traced on one input, ``u_bank_0.u_sram.u_macro/addr_in[5]``: its
       register is clocked 120.6 ps after the SRAM at SS (latest
       arrivals) and, in the hold check at FF with 5% OCV, 14.4 ps
       before it, because the SRAM branch is mostly wire (78.7 ps at
       FF into the macro's clock pin) and shares only the first trunk
       buffer with the register clock. The other inputs were not traced.
       Open.
     - arrival-11, arr-route-2, full-10
   * - D4
     - Spread after the tree at SS: north 95.3 ps, west 46.4 ps, south
       54.7 ps, channels 6.0 ps. The north band keeps full-9's 95 ps,
       against 60 ps, in ``u_gate_datapath``'s north registers (open).
       Port skew at sign-off: 35.9, 32.4 and 29.9 ps at SS, TT and FF
       (limit 62.5 ps; full-9: 49.9 ps at SS).
     - arrival-11, full-10
   * - R1
     - Tile pin spread 7.1 ps at SS (full-9: 1.0 ps). Skew across tiles
       32.0 ps at SS and 21.6 ps at FF (full-9: 24.3 and 15.2 ps), and
       flat hold passes on every path, the hops included (+7.1 ps at FF).
     - arrival-11, full-10
   * - R2, R3
     - Flat timing of both levels passes with hold +7.8 ps at SS and
       +7.1 ps at FF in ``func`` over every path, those into the
       west-column tiles and on the ``col_ctrl`` and row reset pins
       included; these paths were not listed one by one.
     - full-10
   * - R4
     - Sign-off's clocks, sdc and constrained checks pass on the routed
       top: port skew 35.9 ps at SS, every port budget in place.
     - full-10
   * - R5
     - As D3: 576 SRAM input cells in the finished top. Open.
     - arr-route-2, full-10
   * - R6
     - 14 dummy tap loads. Tile pin spread 7.1 ps at SS and 6.9 ps at TT.
     - arrival-11
   * - R7
     - The clock stage at 4 and 8 threads gave byte-equal databases
       (arrival-11 at 4 threads, its repeat arrival-12 after the
       tile insertion was moved into ``clock_lib.tcl``, and the clock
       stage of arr-route-2 at 8 threads). Chains are chosen against SS
       and FF errors, and the
       capture to spine hold case of arr-route-1 left setup at +32.6 ps
       after repair in arrival-9.
     - arrival-9, arrival-11, arrival-12, arr-route-2
   * - R8
     - Specification section 6.1 restated from arrival-11.
     - arrival-11
   * - R9
     - Unchanged: SRAM figures are estimates.
     - none

   * - E1
     - The spare scan flops are in chains 8 and 9 in the tree's order in
       the base: 4,003 flops each in spare-1, spare-2 and the release run
       full-11, whose scan shift simulation of all 11 chains passes in its
       ``make signoff``. The change's routed netlist shifts all 11 chains
       against the base's chain report (eco-2). Shift hold at FF on the
       release base: +7.0 ps (sign-off, ``shift`` FF, full-11); flat, +7.8 ps.
     - spare-1, eco-2, full-11
   * - E2
     - Spare flops hang on the free branch of their region's section. In
       spare-1, with one subtree for the west strip, the spares south of
       the ring node came 43 to 53 ps after the strip's mean; with
       sections the west spread is 57.2 ps after the tree (spare-2 and
       full-11). The rehearsal needed no hold cell on spare-1's base. The
       ``ring_clk`` clear flops of the west groups lengthen the longest
       ``ring_clk`` path of the views from 72.0 to 124.6 ps at SS
       (doc/integration.rst section 4.2, full-11).
     - spare-1, spare-2, eco-2, full-11
   * - E3
     - GDS written without a time stamp (two writes equal, eco-1). The
       base check stopped on a differing DEF (eco-1), passed on spare-1
       against a record written from it (eco-2), and passed on full-11's
       final database against release 1.3's record (signoff/
       base_of_record.txt, commit ad4b1b9, 8 threads, tile at 4). The
       record now keeps the tile's thread count, with which the rebuild
       from the recorded commit builds the tile first. That rebuild has
       not been run.
     - eco-1, eco-2, full-11
   * - E4
     - The rehearsal's synchronizer uses the two ``ring_clk`` clear flops
       of group ``w05``; crossings pass with the new entry, and the reset
       runs pass on the patched RTL (eco-2, spare-1's base). On release
       1.3's base the change's route was ended by the kernel (out of
       memory, beside the release's sign-off runs), so it is not signed
       off there.
     - eco-2
   * - E5
     - The cone of 20 cells lies in groups ``w05`` and ``w06``; equiv and
       setup pass (the change's endpoints keep 700 ps of setup or more,
       eco-2). On release 1.3's base, with four inverters a group, the
       cone maps to 8 ``INVx1``, 3 NAND2 and 3 NOR2 (eco-2: 4, 4 and 6), which
       the eight inverters of ``w05`` and ``w06`` hold; the plan stopped first on the spare list's new
       column, which ``eco/plan.py`` now reads by its header (96e94cf).
     - eco-2
