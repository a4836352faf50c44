..
   ------------------------------------------------------------------
   design_review.rst
   Review findings on the Palmas-RTR plan and their cover
   ------------------------------------------------------------------

==============================
Palmas-RTR design review
==============================

1 Findings
==========

The plan was reviewed against the requirements by working concrete
cases through it. Rows R10 to R13 come from a reading of the first
routed layout and its flow. Each finding, its fix and the test or run that
covers it are listed in the following table. A row names its cover
only where that test or run exists and passes; the run table in runs/
gives the figures.

==== ============================================= ======== ============================================= ==============================================
Row  Failing case                                  Severity Fix                                           Cover
==== ============================================= ======== ============================================= ==============================================
R1   Two single-flit packets in one VC, the        Serious  ``req_more`` counts only flits of the packet  Bench run ``back_to_back``, with the grant-rule
     second not routed. ``req_more`` from before            at the front and is never set on a tail.      assertion in every run.
     the first grant lets the allocator grant the           After a tail the VC requests the next packet
     second before its route is known.                      only once its route is registered.
R2   A wraparound re-patched with no traffic.      Serious  Input ``lnk{p}_idle``. A link is quiesced     Bench run ``drain``: one idle and one busy
     The upstream holds all credits, so the                 when idle and every VC is at a packet          re-patched link, the swap on all eight ports,
     drain never sees them returned.                        boundary. No credits while idle, one a free    exact credits to each new partner.
                                                            slot when it falls.
R3   Tails leave two VCs in consecutive cycles     Serious  Every head is looked up on arrival and its    Bench run ``collide`` and the route latency
     while heads arrive into both. With table               route kept in a 128 x 4 route store, so the    figure of every run (4 cycles, limit 5).
     arbitration the second request comes in                table has one reader and no arbitration.
     cycle 6.
R4   A core reset alone after a completed write    Serious  Four-phase level handshake whose idle state   Bench runs ``reset_core``, ``reset_reg`` and
     replays it. A register reset after an odd              is the reset state, each reset synchronized    ``reset_both``: each reset at 20 ns in
     number of accesses makes a phantom access.             into both domains, accesses only while the     mid-traffic and in each core cycle of a
                                                            core is out of reset, ``csr_err`` on a cut     register transfer, both together, an access
                                                            access.                                        in the first cycle after each reset, and
                                                                                                           random start states.
R5   A core reset alone returns the unit to        Serious  ``EPOCH`` can be read, and written while the   Bench run ``epoch``: core reset at epoch 1,
     epoch 0 while the pod is at 1, so the next             unit is idle. Software restores it.            epoch restored, re-patch, routes of both
     re-patch rebuilds the wrong table.                                                                    epochs checked.
R6   The macro row is wider than the outline,      Serious  Channels of (W - 170.8 um) / 8 with a 4 um    The floorplan check on the placed design
     channels are too small for the head logic,             spine, a 20 um south strip for the head        (utilization, keep-outs, pin sides and order,
     and narrow rows get no taps.                           logic and the floorplan script places taps     orientation, channel widths) and the early
                                                            in the channels.                               sign-off run (taps), both in CI.
R7   With a lookup after each refill, four-flit    Minor    The route store of R3. A VC loses at most one  Bench run ``workload``: ``port_gbps`` 345.6 at
     packets on two VCs reach 8/9 of line rate.             cycle between packets.                         ``VCS`` = 3.
R8   Hold padding at about 3,000 SRAM inputs is    Minor    ``VCS`` is chosen on the placed count after    The sizing runs of the specification, section
     not counted by synthesis.                              the clock tree and hold repair.                2.1, at ``VCS`` = 4, 3 and 2.
R9   The locked ceiling of 160,000 cells is above  Minor    None to the ceiling. Synthesized cells are     The sizing runs: 66,193 synthesized cells at
     what one sign-off level holds here (about              kept under 100,000.                            ``VCS`` = 3.
     110,000 synthesized).
R10  SRAM clock pins hung on tree nets ahead of    Serious  Each SRAM copies the clock path of the         Run record "SRAM clock paths and hold at FF":
     every gate, chosen on the slow corner alone,           register that takes its read data, and a tap   SRAM offsets within -8.6 to +21.8 ps at SS, TT
     spread 139 ps at SS, and grant paths into              is chosen on the worse of the slow and fast    and FF, hold met at FF in sign-off's slack run.
     the SRAM read ports missed hold at FF.                 corners (specification, section 8.5).
R11  ``scan_en`` under case analysis in both       Minor    In ``shift`` it has half the shift period on   Sign-off ``slack`` and ``crossings`` in both
     modes: its tree was never timed, and it had            ``clk``, and the crossing bounds start at the   modes on the routed layout.
     no input delay during layout.                          registers. The flow times it at a tenth of
                                                            the core period.
R12  The drop depends on where the chip's bump     Minor    Sign-off's drop check run with the array       Run record "SRAM power and bump alignment";
     grid falls; a corner-aligned array was                 centred and corner-aligned; the worse one      the integration notes give the alignment.
     never checked on the final grid.                       (centred) is the array of record.
R13  The SRAM powers of the specification were     Minor    Sign-off reads SRAM views derived at build     Run record "SRAM power and bump alignment":
     added to the fake views' own energy and                time without energy tables and leakage, with   73.6 mW of SRAM power, slack equal on both
     leakage, so every whole run counted about              the timing arcs unchanged.                     views.
     three times the specified SRAM power.
R14  The interface specification said that a       Minor    The specification now tells control registers  The four-state reset simulation of the final
     core reset clears every register, while                from data registers (section 3): data          netlist (no control output unknown after the
     ``xb{p}_data`` and other data registers                registers are read only under a valid flag,    resets) and the bench's reset runs, which
     have no reset.                                         and ``xb{p}_data`` is not reset.               compare crossbar flits only with
                                                                                                           ``xb{p}_valid`` = 1.
R15  Synthesis warns that reads of the 43-entry    Minor    None to the logic. The slot pointers reset     From release 1.1, the assertions
     tail and route stores of a VC can pass the             inside the VC's share and wrap at its last     ``a_tail_store_index`` and
     end, where simulation gives an unknown and             slot, so no index passes 42. Release 1.1 adds  ``a_route_store_index`` hold in every bench run
     the netlist any value.                                 assertions on both reads.                      of ``palmas_rtr_eco1``; ``make store-index-bad``
                                                                                                           shows a run stopping on one when the read
                                                                                                           pointer wraps a slot late.
==== ============================================= ======== ============================================= ==============================================

The ``VCS`` = 2 run of R7 is not in release 1.0's bench list, because
the bench does not override parameters. It was run by hand once, from a
copy of the top with ``VCS`` = 2, and gave 345.6 Gb/s. From release 1.2
the derivative ``palmas_rtr_vc2`` runs every bench run at ``VCS`` = 2,
with 345.6 Gb/s in its sign-off runs.

2 Release 1.1 ECO
=================

The plan of the release 1.1 ECO (specification, section 11) was reviewed
in the same way before its RTL and scripts were written. Rows E1 to E4
and the minor findings come from that reading; E5 was found when the
RTL change was written. Each finding and its cover are listed in the
following table.

==== ============================================= ======== ============================================= ==============================================
Row  Failing case                                  Severity Fix                                           Cover
==== ============================================= ======== ============================================= ==============================================
E1   Software reads ``ERRORS2``, a link error      Serious  A write subtracts each byte from its count,   Bench run ``error_writeback``: errors of
     arrives, and the clearing write some 46                stopping at 0, and an event in the write's     every kind on every port while software
     core cycles later clears it, so the                    cycle is counted after it. ``STATUS[10]`` is   writes back what it read, the write in each
     handler reads zeros and the error is lost.             a read-only pending level, so no               cycle around an event; the sum of counts read
                                                            write-one-to-clear race remains.               and written back equals the events injected.
E2   Sweeping the old cones removes 1.0's hold     Serious  Repair runs between the start and the end of  Sign-off ``routing``, ``lvs`` and ``slack`` of
     buffers on them, and a repair after the                incremental global routing, ahead of the       ``palmas_rtr_eco1``, and CI's routing check on
     only detailed route leaves its buffers                 detailed route. A later hold round gets its    the ECO layout.
     without wires.                                         own global and detailed route.
E3   Committed 1.1 views also match the 1.0        Serious  The 1.1 views are built in their own folder   Sign-off ``rebuilt`` at both levels in one
     configuration's view pattern, so 1.0's                 and committed under ``views/eco1/``.           ``make signoff``.
     ``rebuilt`` check meets six files.
E4   The frozen check cannot read the router's     Serious  The ECO level's ``[frozen]`` table starts     Sign-off ``frozen`` of ``palmas_rtr_eco1``, with
     own database as its start.                             from 1.0's final DEF, which the 1.0 flow       its figures in the run record.
                                                            rebuilds to the byte.
E5   Write-back needs the whole written value,     Serious  The register side holds and the core          Bench run ``error_writeback`` (every field
     but release 1.0 holds and carries only                 captures all 32 bits. The ECO adds 40 flops    written back); sign-off ``equiv`` and ``rtl``
     ``csr_wdata[11:0]``, so the three upper                beyond the two of the plan, each listed as an  of the ECO level; ``frozen`` lists the added
     fields could not be written back.                      added flop of the ECO.                         flops.
==== ============================================= ======== ============================================= ==============================================

The minor findings are covered as follows. The locked limits of the ECO
level are copied as they are, and release 1.0 is signed off again at
the commit that holds them. Resized or moved start cells would fail the
frozen placement, so repair only inserts buffers and sizes new cells,
and the ECO puts back any unchanged cell that legalization shifted. A
1.0 driver that writes ones to unused ``IRQ_ENABLE`` bits, or that
clears the counts by writing 0, behaves differently under 1.1; the
integration notes say so. The interface specification has a revision
section for 1.1. Both view sets name the cell ``palmas_rtr``, and the
integration notes say which folder holds which revision. CI grows by a
second synthesis, the ECO and an equivalence run, and its time is in
the run table.

3 Release 1.2 two-VC derivative
===============================

The plan of the two-VC derivative (specification, section 12) was
reviewed in the same way before its settings and scripts were written.
Rows D1 to D4 come from that reading. Each finding and its cover are
listed in the following table.

==== ============================================= ======== ============================================= ==============================================
Row  Failing case                                  Severity Fix                                           Cover
==== ============================================= ======== ============================================= ==============================================
D1   An outline from an estimate of 6,600 to       Serious  The outline follows the derivative's own      The derivative's floorplan check on its placed
     8,000 um2 of cells is 138 to 142 um tall,              first synthesis (259.90 x 144.45 um core).    design, with its own thresholds, and the
     under the 145.5 um that 1.0's 20 um south              Channels stay at 12 um and the edge strips    global route overflow and layout picture in
     strip needs, and leaves channels of 9.7 to             narrow to 8 um, with a 16 um south strip.     the run record "Two-VC derivative, first full
     10.7 um. Tables in a north band keep the               The north band was dropped from the plan.     pass".
     channel and need 145 um of height.
D2   "About a third smaller" contradicts the       Serious  The plan states the measured counts and       First synthesis, placed, tree and routed
     trial at 2 VCs (13% fewer cells), since the            plans the derivative at 74,000 cells after    counts of the derivative in the specification,
     macros do not shrink.                                  the tree and repair.                          section 12.2, and in the run record.
D3   The derivative's netlist, strips and patches  Serious  Own design file, settings, sign-off           Final DEF MD5 and undated GDS digest of both
     in 1.0's settings or the ECO's patch folder            configuration and patch folder. Shared        frozen levels, and sign-off ``rebuilt`` at
     change what 1.0 or 1.1 builds.                         scripts take 1.0's values by default.         both, in each run record of the derivative.
D4   A third synthesis and full-size flow through  Serious  The derivative's chain runs beside the        The time of a clean-checkout CI rehearsal in
     detailed routing in sequence bring CI to               others at the same thread count, with layout  the run record.
     about 90 minutes.                                      sign-off runs one at a time under a lock.
==== ============================================= ======== ============================================= ==============================================

The minor findings are covered as follows. The derivative generates its
own feed point list from its final layout, and the project's feed point
check compares it with the committed one. The plan states that the
locked ``cells`` value is the planned size, which sign-off allows 1.5
times in synthesis.

4 Release 1.2 first pass
========================

The first whole sign-off pass of the derivative and the records of
release 1.1 were read before the 1.2 release. Rows P1 to P5 come from
that reading, and each finding and its cover are listed in the
following table.

==== ============================================= ======== ============================================= ==============================================
Row  Failing case                                  Severity Fix                                           Cover
==== ============================================= ======== ============================================= ==============================================
P1   Releases 1.0 and 1.1 were signed off, and     Serious  Both sign-off configurations name the         The clean ``make signoff`` of all three levels
     their timing models written, with the kit's            seven-layer copy on every corner, and their   with the corrected extraction, and the
     ten-level extraction rules read against the            hand-off SPEF and timing models are written   re-signed figures in the run record "Releases
     seven-layer technology, which take 20 of 35            with it. The layouts are not changed: final   1.0 and 1.1 with the seven-layer rules".
     over-under tables from other patterns (about           DEF MD5 and undated GDS digests stay those
     4.3% less wire capacitance). The released              released.
     figures and models are optimistic.
P2   Sign-off's ``antenna`` check has been "not    Minor    The specification (section 10) and the        The sign-off report's note on the check in
     applicable" at every level, and no document            README say that the kit's LEFs have no        every whole run of the clean ``make signoff``.
     says so.                                               antenna rules, so the check has nothing to
                                                            judge, and that no antenna figure is claimed.
P3   The derivative's floorplan was judged from    Minor    The global route congestion is drawn per      ``runs/vc2_congestion.png`` (``make
     the router's congestion reports only, with             gcell, usage over capacity with the macros    vc2-congestion-compared``) and its reading in
     no picture of where the tracks run short.              outlined, for the floorplan and its two       the run record "Congestion map of the
                                                            macro-gap trials, from a repeat of the        derivative"; the generator refuses a map with
                                                            flow's first global route.                    no gcells or no capacity
                                                                                                          (``make congestion-picture-bad``).
P4   A record said that the derivative's clock     Minor    Every extraction of a level's hand-off and    The rules path printed by the clock insertion
     check extracted with the kit's rules while             project checks reads the rules file of that   check, the timing model comparison and the
     its make file says the copy; the check's               level's sign-off configuration, and prints    hand-off summary in the clean ``make
     output named the file only by its base name,           its full path.                                signoff``.
     which both files share.
P5   ``!acknowledge_sync`` stuck at 1 in the       Serious  A register port bench at the block's pins     ``make csr-port-pins`` and
     register port start term was caught only by            chains accesses with ``csr_req`` held into    ``make csr-port-pins-bad`` in CI (run record
     an RTL assertion when the RTL's assertions             the cycle after ``csr_ack`` at five clock     "Register port at the pins"): the bench fails
     were off.                                              settings and checks every response and the    on the mutation with the assertions off.
                                                            cycle counts of the interface specification.
==== ============================================= ======== ============================================= ==============================================

5 Release 1.3 hold margin and spare cells
=========================================

The plan of release 1.3 (specification, section 13) was reviewed in
the same way before its scripts were written, for faults in ordinary
operation, at the limits and against the budgets of the new section.
Rows H1 to H3 are its serious findings and H4 to H6 its minor ones.
Each is listed with its fix and cover in the following table. The run
record "Release 1.3 ECO rounds" gives the runs that cover them.

==== ============================================= ======== ============================================= ==============================================
Row  Failing case                                  Severity Fix                                           Cover
==== ============================================= ======== ============================================= ==============================================
H1   A grant-to-SRAM pin with +3.3 ps of hold at   Serious  The specification works out each pin class's  The run record's table of setup at SS and hold
     FF and +9.3 ps of setup at SS needs at least           window from the kit's steps and release 1.1's at FF for each grant-to-SRAM pin class before
     2.8 ps more delay at FF and allows at most             slacks (specification, section 13). Each      and after, and sign-off's ``hold_slack_ns``
     8.9 ps more at SS. A new ``BUFx2`` and every           pin's slack is predicted from sign-off's      goal of ``palmas_rtr_eco2`` (at least 6 ps)
     single Vt swap miss that window, and the               slack of release 1.1 plus the change of the   with setup met at every corner.
     draft's 1.5 to 2 ps at SS for each ps at FF            ECO's own timing. Vt steps on the hold path
     does not hold for a swap (about 2.9). In               come first, nearest the pin, each kept only
     release 1.1 the case arises on shared nets,            while every watched pin keeps 6.8 ps of hold
     such as port 7's read enables.                         and 6 ps of setup; a buffer at the pin
                                                            follows where they fall short, and further
                                                            steps on the shared path win back the hold
                                                            that its siblings lose.
H2   Destroying the changed nets' wires and        Serious  Planned: only the changed nets are routed, in For each ECO round, the run record gives the
     routing all 90,665 cells in detail lets the            a scratch session that holds every unchanged  slack that the prediction chose and the slack
     router move neighbouring nets and the clock            net's wiring as special wiring, and their     that sign-off read, and the count of nets
     trunks, which shifts slack by several ps,              wiring is spliced into the patched DEF.       whose wiring changed (sign-off's
     more than the 2.7 ps being bought. The                 Tried, it did not work with this router       ``nets_rerouted``, within its goal).
     estimate and sign-off then disagree, and each          (95,977 violations on the special copies, 118
     retry drifts again.                                    real ones after the splice), so the router's
                                                            own mode is used, which keeps routed wires
                                                            and moves only those in its way; the route
                                                            stage lists every net that moved. Each round
                                                            is judged by sign-off's extraction of its
                                                            routed result.
H3   58 islands hold 116 spare scan flops with     Serious  The project's scripts leave out ``spare_*``   The island check, seen failing on a layout
     clock, scan enable and scan input tied low.            by name, with the reason written in each. The with one island removed, the scan and clock
     The insertion delay and skew script finds no           island check holds the spare flops to being   insertion checks passing at
     arrival at them, the scan check fails because          tied, unclocked and on no chain instead. The  ``palmas_rtr_eco2``, and sign-off's
     not every flop is on a chain, and CI's                 unconstrained-endpoint check is the sign-off  ``constrained`` check of the level.
     unconstrained endpoint check sees their data           command's own and cannot be changed; it
     pins.                                                  passed with the spare flops in place, whose
                                                            clock pins are held at a constant.
H4   "No cell moved" with every cell locked        Minor    Vt swaps keep their footprint and pin shapes. Sign-off ``frozen`` of ``palmas_rtr_eco2``
     contradicts resizing a hold cell to a size             A cell moved for a larger size is listed      (placement and logic), with its
     that needs another site.                               among the frozen exceptions with its reason   ``cells_resized`` and ``cells_moved`` figures
                                                            and counted against the ``cells_moved`` goal. in the run record.
H5   The leaf buffer nearest a spare flop can be   Minor    The island list names, for each spare flop,   The island list of the hand-off views under
     on ``reg_clk`` or behind a clock gate, so a            the nearest ungated leaf of ``clk`` and of    ``views/eco2/``, written from the final
     later fix could clock the flop from the wrong          ``reg_clk``, with its insertion delay and     layout.
     domain or a gated branch.                              free load.
H6   CI time with a third ECO chain was estimated  Minor    The specification states the project's own    The time of a clean-checkout CI rehearsal with
     from another design's figures at about 140             rehearsals (52 to 56 minutes with three       the new chain, in the run record.
     minutes, above the 120-minute bound.                   chains) and the bound, and the new ECO
                                                            extends the 1.1 chain through its detailed
                                                            route.
==== ============================================= ======== ============================================= ==============================================

6 Revision 2 route compute
==========================

The repair of route compute (specification, section 14, and interface
specification, section 10) was reviewed in the same way from the
specification and the interface specification alone, before its
layouts were judged. C1 and C2 are its high findings, C3 to C6 and C9
its medium ones, and C7, C8 and C10 its low ones. Each is listed with
its fix and cover in the following table. C5, C6 and C9 are left as
they are and stay open.

==== ============================================= ======== ============================================= ==============================================
Row  Failing case                                  Severity Fix                                           Cover
==== ============================================= ======== ============================================= ==============================================
C1   After a core reset alone in revision 1.1 at   High     Revision 2 keeps each table's copy over a     ``repatch_routes``: a core reset in
     epoch 1, software restores ``EPOCH`` only, as          core reset. For revisions 1.0 to 1.2 the      mid-traffic, ``EPOCH`` restored alone with
     section 3 of the interface specification               interface specification (section 10.2) now    ``DIM`` and ``COORD`` left at 0, and the heads
     asked. Route compute reads the cleared                 says that software must write back ``DIM``    of both tables compared with their routes
     ``DIM`` and ``COORD``, so every valid head             and ``COORD`` with ``EPOCH``. The released    before the reset. No bench run checks the
     goes to port 6 or 7.                                   revisions are not changed.                    stated outcome on revisions 1.0 to 1.2.
C2   The plan's draft loaded the copies on every   High     The specification (section 14.3) and the      ``repatch_routes`` compares the active table's
     rebuild start. Loading the active table's              interface specification (section 4.2) say     heads after the writes, during the rebuild and
     copy too reroutes its heads as before the              that the copy of table t loads on a rebuild   after it, and the engine's assertion
     repair.                                                start while ``EPOCH`` is not t.               ``copy_of_shadow_only`` holds the active copy
                                                                                                          during a rebuild.
C3   A head of the shadow's epoch during a rebuild Medium   Section 5.2 says that such a head is routed   The bench's shadow lookup cases count
     was said to use the copy of the last rebuild,          from the entry as it stands with the copy of  ``ERR_SHADOW`` and the rebuild's length. The
     while the copy loads at the start of the               the running rebuild, so its route is          route of such a head is undefined and not
     running one. A model cannot be written from            undefined, and that it leaves on one port.    checked.
     that.                                                  Section 5.3 names the latest rebuild's start.
C4   The collision row "Register write during a    Medium   The row is limited to ``DIM``, ``COORD``,     ``repatch_routes`` writes ``DIM`` and
     rebuild" said that every write takes effect            ``TWIST``, ``PATCH`` and ``DATELINE``, and    ``PATCH`` during a rebuild and compares both
     at the next rebuild, against the refused               names the refused writes and the other        tables. The registers and epoch runs cover the
     ``EPOCH`` and ``COMMAND`` writes and the               registers.                                    refused writes.
     registers that act at once.
C5   ``STATUS[8]`` stays set from an earlier       Medium   None in revision 2. The behaviour is that of  None.
     rebuild, so software that waits for it in the          every release and outside the repair. The
     re-patch order can start a drain while the             re-patch order assumes that software clears
     next rebuild runs, and the drain is refused.           bit 8 before it starts a rebuild. Listed as
                                                            open.
C6   After a core reset, credits return from cycle Medium   None in revision 2, for the same reason as    None.
     4 while the ``EPOCH`` restore needs an empty           C5. The link layer must hold its link idle
     unit, so traffic can arrive before software            until software has restored ``EPOCH``. Listed
     restores ``EPOCH`` and hold the write off.             as open.
C7   The power-up order that builds both tables    Low      Section 3 of the interface specification      ``repatch_head`` and ``repatch_routes`` build
     was not given, and two rebuilds in a row both          gives the order: rebuild, ``EPOCH`` write,    both tables after power-up before any checked
     build table 1.                                         rebuild.                                      head.
C8   The held ``TWIST``, ``PATCH`` and             Low      Section 3 names the held configuration with   The four-state reset simulation of the final
     ``DATELINE`` have no reset although section 3          the copies as unreset, and asks for both      netlist at both levels (project check
     called configuration registers control                 tables to be rebuilt after a scan test.       ``reset_unknown``).
     registers, and a scan test overwrites the
     copies.
C9   The levels drop release 1.3's hold goal of 6  Medium   None. The specification (section 14.1) says   Sign-off slack of each level (run record
     ps and its spare islands, so a grant-to-SRAM           that the levels carry the limits of           "Repaired route compute on the frozen
     pin near +3 ps of hold can pass the block and          ``palmas_rtr`` and ``palmas_rtr_vc2`` and     outlines"): hold +0.6 ps at three VCs.
     miss in a top.                                         that a top must allow for the hold that flat
                                                            timing loses. Listed as open.
C10  The plan put the selection "in the cycle of   Low      Section 14.3 says cycle 1, selected by the    Sign-off slack of each level and the route
     the table lookup", which spans cycles 1 and            input register's epoch bit, and section 4.1   latency of 4 cycles in the workload run.
     2, and "the copy" in section 4.1 read as the           names the copy of the stage 2 result.
     configuration copy.
==== ============================================= ======== ============================================= ==============================================
