..
   ------------------------------------------------------------------
   protocol_models.rst
   Murphi models of the link, drain and port protocols
   ------------------------------------------------------------------

==============================
Palmas-RTR protocol models
==============================

1 Models
========

The ordering rules of the link credits, the drain and the epoch swap,
and the port pipeline that reads and writes the buffer, route store and
request registers, are checked by two Murphi models in ``formal/``.
Each is built at the smallest size at which requests collide. Idle
fields are left undefined, so a read of a freed slot, an empty register
or a stale route is itself an error, and a message that a state does
not expect is an error.

``make model`` (``formal/model.mk``) generates each verifier with
rumur 2025.02.02 (Debian package ``rumur``), compiles it with
``cc -std=c11 -O2 -mcx16`` into ``build/model/`` and runs it with two
threads. A run fails on an error, on a crash, on a missing "No error
found" line, and when it takes more than 300 s. ``make model-rules``
sets each integration rule of section 4 to false in turn and fails
unless the verifier stops on an error of its own. Neither target runs
in CI.

The models and their last runs are listed in the following table.

==================== ========================= ============ ========== ========
Model                Size                      States       Run time   Result
==================== ========================= ============ ========== ========
``link_drain``       2 ports, 2 VCs, 2 slots   3,252,427    163 s      pass
``port_pipeline``    1 port, 2 VCs, 2 slots    673,072      31 s       pass
==================== ========================= ============ ========== ========

2 Link and drain model
======================

2.1 Coverage
------------

``formal/link_drain.m`` holds, for each of two ports, a link partner,
the link layer and the port, and one drain controller. The partner
sends packets of one or two flits on two VCs and uses one credit a
flit, with 2 slots a VC. The link carries flits, the rise of
``lnk{p}_idle`` and its fall in the order that the link layer drives
them. The link layer stops a re-patched partner at a packet boundary,
raises idle, replaces the partner by one that holds no credit, and
lowers idle. The port keeps its occupancy and its count of credits
given and not yet used, voids that count when idle rises, and gives one
credit for each free slot when idle falls. The drain controller
rebuilds the shadow table, drains the ports that software names in
``REPATCH`` (any subset, symmetry reduced), swaps when every one is
quiesced, counts packets of each epoch and refuses a rebuild while
``OLD_PACKETS`` is not 0. The other chips of the pod are one epoch
that partners put on new heads, which changes once every rebuild is
done and again after this unit swaps.

The checks are listed in the following table.

=============================================== ==============================================
Property                                        Check
=============================================== ==============================================
No flit without a credit                        Error on arrival when the port's count is 0,
                                                invariant on credits of a running link
No flit of a quiesced link before new credits   Error on a flit while the port sees idle at 1
Every packet routed by its own epoch's table    Error on a lookup of a table being rebuilt or
                                                rebuilt since the head was sent
Packet counts                                   Invariant: each epoch's count equals the
                                                packets held, head arrived and tail not gone
A packet in progress completes                  Liveness: every partner and port can return
                                                to a packet boundary
No deadlock                                     Liveness: every drain can complete, and
                                                rumur's deadlock check
=============================================== ==============================================

2.2 What the model leaves out
-----------------------------

The model was cut to stay under five minutes. A link holds one message
at a time, and credit pulses reach the partner at once, so the only
delay between a pulse and the link layer's idle is the port's own lag
in seeing idle. The allocator and crossbar are reduced to the departure
of the oldest flit of any VC at any time. A rebuild is one step, and
the table entries, the route arithmetic, the register port and the
resets (including the restore of the epoch after a core reset alone)
are not modelled. An earlier form with a link two messages deep and a
separate credit wire had explored 20 million states without an error
when it was stopped after ten minutes.

3 Port pipeline model
=====================

3.1 Coverage
------------

``formal/port_pipeline.m`` advances one port by one clock cycle a rule,
with two VCs of 2 slots. Every cycle the partner may put one flit on
the pins (any packet length, any epoch on a head) while it holds a
credit, and the allocator may grant any VC that the grant rule allows,
or none. The model holds the input register, the buffer write, the
bypass into an empty VC's head register, the lookup on arrival, table
data and route stage 1, route stage 2 with the route store write, the
request registers, the grant with its same-cycle read of the next
flit, the head register refilling from the SRAM read data, the output
register taking that data directly, the credit pulse, and the table
write that yields to a lookup. Only the stalls and bypasses of the
specification are present.

The checks are listed in the following table.

=============================================== ==============================================
Property                                        Check
=============================================== ==============================================
Per-VC order, no flit lost or duplicated        Sequence number of each flit (mod 4) at the
                                                output register
Route of the granted flit                       The route given with the grant is that of the
                                                flit's own packet
No read of a slot being written                 Assertion on the read and write addresses
No unservable grant under the grant rule        Error when the granted VC's head register is
                                                empty
Route latency                                   A head into an empty VC requests by cycle 5
One flit per granted cycle                      Each grant loads exactly one flit
Lookup and rebuild write                        Never on one table in one cycle
Credits                                         Invariant: credits held, pulses and waiting
                                                flits add to the slot share
No deadlock                                     Liveness: every VC can drain
=============================================== ==============================================

The worst route latency found is 4 cycles: the model passes with the
bound set to 4 and fails with it set to 3, so cycle 5 is spare.

3.2 What the model leaves out
-----------------------------

Three slots a VC exceeded five minutes (19 million states after 400 s)
and were cut to two. The partner starts with every credit, so the
credit return after reset and after ``lnk{p}_idle`` falls is covered
only by the link and drain model. A flit reaches the pins in the cycle
in which it is sent and a credit pulse reaches the partner at the end
of its cycle, which is the shortest credit loop. Link errors, VC
numbers at or above ``VCS`` and grants that break the rule are not
generated. Routes are tokens, table contents are not modelled, and the
current epoch is fixed at 0 with table 1 always being rebuilt.

4 Counterexamples
=================

Each counterexample below became a rule of section 5 and is a
testbench case. The integration rules of the link and drain model can
be set to false to reproduce them (``make model-rules``). The port
pipeline cases were found with variants of the model that left out a
rule of the specification.

4.1 Credit pulse in the cycles after idle rises
-----------------------------------------------

Trace: port 0 holds one flit on VC 1. A drain starts with port 0
re-patched, the link layer raises ``lnk0_idle``, and the flit leaves
before the port sees idle. Its credit pulse reaches the link layer
while idle is 1, and the link layer passes it to the new partner,
which sends a flit while idle is still 1.

Gap: the interface specification (section 2.2) says that no credit is
returned while ``lnk{p}_idle`` is 1, but the port sees idle one or more
cycles late, and a freed slot's pulse follows within three cycles, so
pulses can still appear after idle has risen at the pins.

Fix: the link layer drops every ``lnk{p}_credit`` pulse in a cycle in
which it drives ``lnk{p}_idle`` at 1 and never passes one to the next
partner. The port counts its given credits as void when it sees idle.

Stimulus: on port 0, grant the last buffered flit of VC 1 in the cycle
before ``lnk0_idle`` rises, and again in the cycle of the rise. Check
that pulses end within three cycles of the rise, that none follows
while idle stays at 1, and that after idle falls exactly one credit
for each free slot of each VC is given, one a cycle.

4.2 Drain that never ends when idle falls early
-----------------------------------------------

Trace: a drain starts with port 1 re-patched. Link 1 stops, raises
idle, is re-patched and lowers idle before the drain controller has
sampled the port as quiesced. The new partner sends packets and link 1
never idles again, so the drain never ends. With two re-patched ports
the same happens when link 0 returns before link 1 idles, because the
two are never quiesced in one cycle.

Gap: the interface specification counts a port as quiesced only while
``lnk{p}_idle`` is 1 (section 6), and lets idle fall as soon as the
link layer has a new partner (section 2.2), so nothing keeps the
re-patched ports quiesced together.

Fix: ``lnk{p}_idle`` of a link named in ``REPATCH`` stays at 1 from the
stop until the swap (``STATUS`` bit 9). This also keeps traffic of the
new patch off the old tables.

Stimulus: re-patch ports 0 and 1, raise ``lnk0_idle`` at cycle t and
``lnk1_idle`` at t + 100, and check that all eight ports swap in one
cycle once both are quiesced. In a second case lower ``lnk0_idle`` at
t + 50 and send a packet on port 0, and check that ``QUIESCED`` bit 0
falls and that the drain stays busy with no swap.

4.3 Old-epoch head on a link when the next rebuild starts
---------------------------------------------------------

Trace: the partner of port 1 sends the head of a two-flit packet with
epoch 0. Table 1 is rebuilt, a drain with ``REPATCH`` = 0 swaps to
epoch 1 and the pod swaps. ``OLD_PACKETS`` reads 0 because the head is
still on the link, so a rebuild of table 0 is accepted and the head is
looked up in the table being written. Had it arrived after the
rebuild, it would have been routed by the new contents of table 0 with
no error.

Gap: the refusal of a rebuild in the interface specification (section
4.2) covers only packets inside the unit.
Packets on a link, or between chips, are counted nowhere.

Fix: software starts a rebuild only when no packet of the shadow's
epoch is left in the pod, in any unit or on any link. ``OLD_PACKETS``
= 0 in every chip is necessary and not sufficient.

Stimulus: start a rebuild in the first cycle after a swap and put a
head of the shadow's epoch on the pins of port 1 in that cycle. Check
that ``ERR_SHADOW`` of port 1 rises by one, that the lookup takes the
cycle and the rebuild takes 257 cycles, and that the packet leaves.

4.4 Second grant on the next packet
-----------------------------------

Trace (variant in which ``req_more`` ignores the packet boundary): in
cycle 0 a single-flit packet P1 reaches the pins on VC 0, and in cycle
3 the head of a two-flit packet P2. P1 is requested from cycle 4. In
cycle 5 the request still shows P1, with ``req_more`` at 1 because
P2's head is buffered, so P1 is granted in cycles 5 and 6 and cycle 6
delivers P2's head with P1's route.

Rule: the interface specification (section 2.3), ``req_more`` never
counts a flit of the following packet. The model with that rule
passes.

Stimulus: the flit sequence above on VC 0, with the allocator granting
in every allowed cycle. Check that ``req_more`` of VC 0 is 0 in cycle
5, that no grant is counted in ``ERR_GRANT``, and that P2 leaves with
its own route.

4.5 Arrival of the next flit in the cycle of a grant
----------------------------------------------------

Trace (variant without the bypass of the interface specification,
section 7): the head of a packet reaches the pins of VC 0 in cycle 0,
its second flit reaches them in cycle 4 and is written in cycle 5, in
which the head is granted. The second flit is written but the head
register stays empty, so the next grant of VC 0 has no flit.

Rule: the interface specification (section 7), an arriving flit that
follows the granted one goes straight to the head register.

Stimulus: that sequence, with grants of VC 0 in cycles 5 and 7. Check
that the second flit leaves in cycle 8 and that the buffer is not read
in cycle 5.

4.6 Grant in two cycles without req_more
----------------------------------------

Trace (variant in which the allocator ignores ``req_more``): the head
of a two-flit packet arrives on VC 0 in cycle 0 and the tail does not
follow. The allocator grants VC 0 in cycles 5 and 6, and the second
grant finds the head register empty.

Rule: the interface specification (section 2.3), a grant that breaks the
grant rule is ignored and counted. The port must not send a flit for it.

Stimulus: that sequence. Check that ``ERR_GRANT`` rises by one, that
``xb0_valid`` is 0 in cycle 7, and that the tail, when it arrives, is
delivered normally.

5 Design rules
==============

Writing the models needed the decisions below. Each is a rule of the
design.

5.1 Link, credits and drain
---------------------------

#. The link layer drives flits and ``lnk{p}_idle`` in one order at the
   pins, and idle rises only after the last flit of the stopped
   partner.
#. The link layer drops every ``lnk{p}_credit`` pulse in a cycle in
   which it drives ``lnk{p}_idle`` at 1 (section 4.1).
#. The port voids its count of given credits when it sees idle rise.
   A slot freed while idle is 1 returns no credit. When the port sees
   idle fall it gives one credit for each slot then free.
#. ``lnk{p}_idle`` of a link named in ``REPATCH`` stays at 1 from the
   stop until the swap (section 4.2).
#. Software names in ``REPATCH`` only links whose idle is low, and the
   link layer stops them only after the drain has started.
#. The unit keeps one packet count for each epoch value, raised at a
   head's lookup and lowered at its tail's departure. ``OLD_PACKETS``
   reads the count of the epoch that is not current, so the swap
   changes no count.
#. Heads of the next epoch may arrive before this unit swaps, once
   every rebuild in the pod is done. They are routed by the shadow
   table and counted in ``OLD_PACKETS`` until the swap.
#. Software starts a rebuild only when the whole pod has swapped and
   no packet of the shadow's epoch is left in any unit or on any link
   (section 4.3). A refused command changes nothing.

5.2 Port pipeline
-----------------

#. The head and tail flags of every buffered flit are kept in flops
   beside the route store (128 x 2 bits a port), because the request
   for the cycle after a grant depends on the flags of a flit whose
   SRAM data arrives only in that cycle.
#. The request registers are written at the end of every cycle from
   the state after that cycle's grant and buffer write. A flit in the
   input register in cycle t counts as buffered for the request in
   cycle t+1.
#. ``req_more`` may be 1 when the flit after the requested one is the
   tail of the same packet.
#. The buffer is read only on a grant, at the slot of the flit after
   the granted one, and only when that flit was written in an earlier
   cycle. Otherwise the flit comes from the input register, or the
   head register is left empty. There is at most one read a cycle.
#. Route stage 2 writes the route store and, when its head is at the
   front of its VC after that cycle's grant, the request register in
   the same cycle.
#. The route of the packet at the front of a VC is held in a register
   of that VC while its body flits leave. A route store entry is
   cleared when its slot is freed.
#. The credit pulse for a freed slot is sent in the cycle after the
   output register loads the flit.
#. The coordinate engine does not write a table in a cycle in which
   the input register holds a head of that table's epoch.

6 Runs
======

The runs of the two models and of their variants are listed in the
following table.

===================================== ======================================== ===========
Run                                   Outcome                                  Time
===================================== ======================================== ===========
``link_drain``                        No error, 3,252,427 states               163 s
``port_pipeline``                     No error, 673,072 states                 31 s
Without the credit drop rule          Flit on a link while idle is 1           under 1 s
Without idle held until the swap      The drain completes: violated            334 s
Without links clear before a rebuild  Lookup of a table being written          under 1 s
Route latency bound 4                 No error                                 36 s
Route latency bound 3                 Request later than the bound             under 1 s
Three slots a VC                      Stopped at 19 million states             400 s
===================================== ======================================== ===========
