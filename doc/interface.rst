..
   ------------------------------------------------------------------
   interface.rst
   Ports, protocols and registers of Palmas-RTR
   ------------------------------------------------------------------

=====================================
Palmas-RTR interface specification
=====================================

1 Overview
==========

Palmas-RTR receives flits from eight input ports, buffers them per
virtual channel (VC), routes each packet and presents routed flits to
the switch allocator and crossbar. Ports 0 to 5 are the torus links
(+X, -X, +Y, -Y, +Z, -Z) and ports 6 and 7 are on-chip. The sizing
parameter ``VCS`` (2 to 6, set to 3) is the number of VCs per port.
In the tables below ``p`` is a port number from 0 to 7 and ``v`` a VC
number from 0 to ``VCS``-1.

Every output is driven by a register, except ``scan_out``, which is
driven by the last scan flop of each chain. Every input is sampled on
the rising edge of its clock. A cycle is one period of ``clk`` unless
a signal belongs to the register domain.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the following table.

=============== ===== ====== ===================================================
Port            Dir   Width  Function
=============== ===== ====== ===================================================
``clk``         in    1      Core clock, 1.35 GHz
``rst_n``       in    1      Core reset, active low, asynchronous at the pin
``reg_clk``     in    1      Register port clock, 200 MHz, asynchronous to clk
``reg_rst_n``   in    1      Register domain reset, active low, asynchronous
``scan_en``     in    1      Scan shift enable, also the clock gates' test enable
``scan_mode``   in    1      Scan mode, selects the reset pins over the
                             synchronized resets
``scan_in``     in    32     Scan chain inputs (chains 0 to 30 on clk, 31 on
                             reg_clk)
``scan_out``    out   32     Scan chain outputs
=============== ===== ====== ===================================================

In functional operation ``scan_en`` and ``scan_mode`` must be 0.

2.2 Link interface
------------------

Each port has one link interface, listed in the following table.

====================== ===== ======= ============================================
Port                   Dir   Width   Function
====================== ===== ======= ============================================
``lnk{p}_valid``       in    1       A flit is on the link in this cycle
``lnk{p}_head``        in    1       The flit is the first of its packet
``lnk{p}_tail``        in    1       The flit is the last of its packet
``lnk{p}_vc``          in    3       VC of the flit
``lnk{p}_data``        in    256     Flit data
``lnk{p}_idle``        in    1       The link layer has stopped the partner and
                                     no flit is on the link
``lnk{p}_credit``      out   VCS     One pulse for each freed slot of VC v
====================== ===== ======= ============================================

A packet is one or more flits on one VC. Its first flit has ``head``
set and its last ``tail`` set, and a single-flit packet has both. The
flits of one packet arrive in order on one VC, and packets on one VC
do not interleave. Flits of different VCs may interleave freely.

The head flit carries the header in its data, as the following table
shows. Body and tail flits carry payload only, which the unit passes
on unchanged.

============= ======= ===================================================
Bits          Field   Meaning
============= ======= ===================================================
``[7:0]``     group   Destination group, the index into the route table
``[8]``       epoch   Selects route table 0 or 1
``[9]``       local   On-chip endpoint: port 6 when 0, port 7 when 1
``[255:10]``  payload Passed on unchanged
============= ======= ===================================================

The partner may send a flit on VC v only while it holds a credit for
v, and each flit uses one credit. Each VC owns a fixed share of the
port's 128 buffer slots: ``128 / VCS`` slots, with one slot more for
each of the lower ``128 mod VCS`` VCs (32 each at ``VCS`` = 4).

Credits are returned as follows.

* After the core reset ends, and after ``lnk{p}_idle`` falls, the
  partner holds no credit. The port then pulses ``lnk{p}_credit[v]``
  once for each free slot of VC v, at most once a cycle for each VC,
  so 32 credits of one VC take 32 consecutive cycles. After the core
  reset the first pulses are in cycle 4, with cycle 0 the cycle that
  ends at the first ``clk`` edge to sample ``rst_n`` at 1, provided
  that ``lnk{p}_idle`` is 0 in cycle 3. After ``lnk{p}_idle`` falls,
  every VC with a free slot pulses in the cycle after the first cycle
  in which ``lnk{p}_idle`` is 0.
* While the port runs, a slot is freed when its flit is loaded into
  the crossbar output register, and a credit pulse for that VC
  follows within three cycles.
* From the cycle after ``lnk{p}_idle`` rises until it falls, no
  credit is returned, and any credit that the partner held is void. A
  pulse may still appear in the first cycle in which it is 1, because
  the credit output is registered.

The port counts the credits it has given and not yet seen used. A
flit that arrives on VC v while that count is zero, or with a VC
number at or above ``VCS``, or while ``lnk{p}_idle`` is 1, is a link
error. The flit is dropped and the port's link error count
(``ERR_LINK``) is incremented. Credits are not returned while the
core reset is asserted and for the reset's synchronizer delay after
it, so no flit is accepted while the logic behind the port is in
reset.

Every valid head flit on the link is looked up, even one that is then
dropped as a link error. A dropped head is looked up but not routed.
It is counted in ``ERR_SHADOW`` when it carries the shadow's epoch
during a rebuild (section 5.2), and never in ``ERR_ROUTE``. A body or
tail flit on a VC whose last flit was a tail breaks the link protocol,
and its route and head flag are undefined.

``lnk{p}_idle`` is driven by the link layer of the same chip. It must
rise only between packets of every VC of the link, and must stay at 1
until the link layer has a new partner.

2.3 Allocator interface
-----------------------

Each port presents one route request per VC to the switch allocator
and receives at most one grant a cycle, as the following table lists.

========================== ===== =========== ======================================
Port                       Dir   Width       Function
========================== ===== =========== ======================================
``sa{p}_req``              out   VCS         VC v has a flit ready for the crossbar
``sa{p}_req_more``         out   VCS         VC v holds a second flit of the same
                                             packet behind the one requested
``sa{p}_req_port``         out   3 x VCS     Output port of VC v's packet
                                             (bits 3v+2 to 3v)
``sa{p}_req_class``        out   VCS         Dateline class of VC v's packet
``sa{p}_gnt``              in    1           Grant in this cycle
``sa{p}_gnt_vc``           in    3           Granted VC
========================== ===== =========== ======================================

The request outputs are registered. The allocator samples them at the
end of cycle t and may grant in cycle t+1, and the flit appears on the
crossbar outputs in cycle t+2. The request in cycle t accounts for
every grant up to cycle t-1, but not for a grant in cycle t.

``sa{p}_req[v]`` is 1 when VC v holds a flit that has not been
granted and whose packet's route is known. For a head flit the route
is known once it is in the request register, at most 5 cycles after
the head was on the link pins of an empty VC. ``sa{p}_req_port`` and
``sa{p}_req_class`` give that route, and are 0 while ``sa{p}_req[v]``
is 0.

``sa{p}_req_more[v]`` is 1 when, in addition, the flit after the
requested one is buffered and belongs to the same packet, so the
requested flit is not a tail. It is 0 whenever ``sa{p}_req[v]`` is 0.
It never counts a flit of the following packet.

A flit that is in the input register (captured at the end of the
previous cycle) already counts as buffered for both bits.

The grant rule is this. The allocator may grant VC v in cycle t+1
when ``sa{p}_req[v]`` was 1 in cycle t. It may grant VC v in both
cycles t and t+1 only when ``sa{p}_req_more[v]`` was 1 in cycle t. A
grant that breaks the rule, or names a VC at or above ``VCS``, is
unservable. It is ignored and counted in ``ERR_GRANT``, and no flit
leaves. An unservable grant still counts as a grant for the rule, so a
grant of the same VC in the next cycle needs ``sa{p}_req_more``. A grant during the core reset is ignored and not counted.

The grant arrives 370 ps into its cycle and addresses the buffer in
the same cycle. A VC that streams a long packet can be granted in
every cycle, so a port delivers one flit per granted cycle.

2.4 Crossbar interface
----------------------

The flit output of each port is listed in the following table.

====================== ===== ======= ===================================
Port                   Dir   Width   Function
====================== ===== ======= ===================================
``xb{p}_valid``        out   1       A flit is on the output
``xb{p}_head``         out   1       Head flag of the flit
``xb{p}_tail``         out   1       Tail flag of the flit
``xb{p}_vc``           out   3       VC the flit was buffered in
``xb{p}_data``         out   256     Flit data, unchanged
====================== ===== ======= ===================================

A grant in cycle t puts the granted flit on these outputs in cycle
t+1 for one cycle. Flits of one VC leave in the order in which they
arrived. ``xb{p}_data``, ``xb{p}_head``, ``xb{p}_tail`` and
``xb{p}_vc`` hold their last value while ``xb{p}_valid`` is 0, except
that a core reset clears ``xb{p}_head``, ``xb{p}_tail`` and
``xb{p}_vc``; ``xb{p}_data`` is not reset (section 3).
``xb{p}_head`` is set on the first flit after a tail of the same VC,
and on the first flit of the VC after the core reset.

2.5 Register port
-----------------

The register port runs on ``reg_clk`` and is listed in the following
table.

=============== ===== ====== ==========================================
Port            Dir   Width  Function
=============== ===== ====== ==========================================
``csr_req``     in    1      An access is requested
``csr_we``      in    1      1 for a write, 0 for a read
``csr_addr``    in    16     Byte address, bits 1 and 0 are ignored
``csr_wdata``   in    32     Write data
``csr_ack``     out   1      The access has ended, one reg_clk cycle
``csr_rdata``   out   32     Read data, valid with ``csr_ack``
``csr_err``     out   1      The access failed, valid with ``csr_ack``
``csr_irq``     out   1      Interrupt level
=============== ===== ====== ==========================================

The requester raises ``csr_req`` with ``csr_we``, ``csr_addr`` and
``csr_wdata`` and holds all four until the cycle in which ``csr_ack``
is 1. ``csr_ack`` is 1 for exactly one cycle. ``csr_rdata`` is 0
after a write and after a failed access. The requester may keep
``csr_req`` at 1 in the cycle after ``csr_ack`` to start the next
access, which the port takes once the previous handshake has closed.
With ``clk`` running, ``csr_ack`` is 1 in the fourth reg_clk cycle
after the first cycle in which ``csr_req`` is 1 (``csr_req`` rising in
cycle 0 gives ``csr_ack`` in cycle 4). The next access is taken three
cycles after ``csr_ack``, so back-to-back accesses take six cycles
each.

``csr_rdata`` and ``csr_err`` are 0 outside the acknowledge cycle.
``csr_err`` is 1 with the acknowledge when the address is not mapped,
when a read-only register is written, when a write is refused (section
4), and when a core reset cut the access short. In the last case a
write may or may not have taken effect.

``csr_irq`` is a level in the register domain. It is 1 while a status
bit that ``IRQ_ENABLE`` selects is set in ``STATUS``.

3 Resets
========

Each reset is synchronized into its own domain by two flip-flops and
into the other domain by two more. Registers use the synchronized
resets synchronously. In scan mode (``scan_mode`` = 1) each domain
takes its reset from the pin instead, so that scan can control it.

Each reset must be held low for at least 4 reg_clk cycles (20 ns),
which covers both synchronizers of either domain and the cycle in
which the registers take the reset. The two resets may be asserted
and released in any order and at any time. Their effects are listed
in the following table.

======================= ============================================= ==========================================
Event                   Core domain                                   Register domain
======================= ============================================= ==========================================
``rst_n`` alone         Every control register cleared. Buffers       The open access ends with ``csr_err``.
                        emptied, epoch 0, configuration registers 0,  New accesses wait until the core domain
                        errors 0. Route tables and their              has left reset. ``csr_irq`` falls.
                        configuration copies, buffer SRAM and data
                        registers keep their contents. Credits
                        returned again after reset.
``reg_rst_n`` alone     The request flag and held access are cleared  Every register cleared. The open access
                        and the core forgets the open access. Nothing is dropped without ``csr_ack``.
                        else changes, and traffic goes on.
both                    As ``rst_n`` alone                            As ``reg_rst_n`` alone
======================= ============================================= ==========================================

A control register is one that holds a valid flag, a state, a
count, a configuration, a status or an error. Data registers are not
reset: they are read only under a valid flag, or are written again
before they are read. They are the crossbar data ``xb{p}_data``, the
link receiver's flit data and flags, the head registers, the per-VC
route and tail stores, the pipeline registers of the route unit and
the coordinate engine, and the core's copy of a register access with
its held response. Their contents after power-up are undefined, a core
reset leaves them as they were, and ``xb{p}_data`` keeps the last flit
that it showed until the next flit with ``xb{p}_valid`` = 1. A
receiver reads ``xb{p}_data`` only with ``xb{p}_valid`` = 1. The
four-state reset simulation of the final netlist checks that no
control output is unknown after the resets. The configuration
copies of the route tables and the configuration that the coordinate
engine holds for a rebuild (section 4.2) are not reset either. The
copies belong to the tables, and the held values are loaded at every
rebuild start before they are used.

After a register reset alone, ``csr_irq`` rises again within a few
cycles if a selected ``STATUS`` bit is still set. A write that had
reached the core before a register reset may or may not have taken
effect.

After a core reset alone the current epoch is 0 while the pod may be
at epoch 1, so software must restore ``EPOCH`` before traffic
resumes (section 4). The route tables and their configuration copies
are kept, so heads are then routed as before the reset. ``DIM``,
``COORD``, ``TWIST``, ``PATCH`` and ``DATELINE`` read 0 after the
reset and must be written again before the next rebuild. A rebuild
cut short by a core reset leaves the shadow table and its copy
undefined until a rebuild of that table completes. The tables and
their copies are undefined after power-up and after a scan test, so
software must then rebuild both tables: it rebuilds the shadow, writes
``EPOCH`` to make the other table the shadow, and rebuilds again.

4 Registers
===========

4.1 Register map
----------------

The registers are in the core domain and are listed in the following
table. Addresses not listed are unmapped. Reset values are 0 unless
given.

========= ================ ====== ===========================================================
Address   Name             Access Fields
========= ================ ====== ===========================================================
0x0000    ``ID``           RO     [31:16] 0x5254, [3:0] ``VCS``
0x0004    ``EPOCH``        RW     [0] current epoch
0x0008    ``DIM``          RW     [2:0] log2 of the X ring size, [6:4] Y, [10:8] Z (0 to 4)
0x000C    ``COORD``        RW     [3:0] own X, [7:4] own Y, [11:8] own Z
0x0010    ``TWIST``        RW     [3:0] Y shift on an X wraparound, [7:4] Z shift on a Y
                                  wraparound
0x0014    ``PATCH``        RW     [3:0] X ring rotation, [7:4] Y, [11:8] Z
0x0018    ``DATELINE``     RW     [2:0] dateline enable for X, Y and Z
0x001C    ``REPATCH``      RW     [7:0] ports whose link is re-patched
0x0020    ``COMMAND``      WO     [0] start a rebuild, [1] start a drain
0x0024    ``STATUS``       RO/W1C [0] rebuild busy, [1] drain busy, [2] unit empty,
                                  [8] rebuild done, [9] swap done (W1C)
0x0028    ``IRQ_ENABLE``   RW     [0] rebuild done, [1] swap done
0x002C    ``OLD_PACKETS``  RO     [11:0] packets of the old epoch in the unit
0x0030    ``QUIESCED``     RO     [7:0] port p is quiesced
0x0040+4p ``ERRORS{p}``    RO/WC  [7:0] ``ERR_LINK``, [15:8] ``ERR_GRANT``, [23:16]
                                  ``ERR_SHADOW``, [31:24] ``ERR_ROUTE``, saturating
                                  counts; a write of any value clears all four
========= ================ ====== ===========================================================

``STATUS[2]`` (unit empty) is 1 when no port holds a flit in its
input register or in a VC buffer. A packet whose head has left and
whose tail has not yet arrived does not clear it. A flit in an input
register clears it while the flit is there, even one that is then
dropped.

Fields that the table does not list read as 0 and ignore writes.
Address bits 15 to 2 are fully decoded, so no register has an alias.
``COMMAND`` reads as 0, and a write of 0 to it does nothing. Writes to
``STATUS`` and ``ERRORS{p}`` are never refused. ``DIM`` fields above 4
must not be written, and the tables built from them are undefined.

4.2 Register side effects
-------------------------

* ``EPOCH`` may be written only while the unit is empty and no
  rebuild or drain runs (``STATUS`` bits 0 to 2 read 0, 0, 1).
  Otherwise the write is refused with ``csr_err``.
* Route compute reads no register. Each route table has its own copy
  of ``DIM`` and ``COORD``. The copy of table t is loaded in the cycle
  in which a rebuild starts while ``EPOCH`` is not t, that is, a
  rebuild of table t, and every head is routed with the copy of the
  table that its epoch bit names (section 5.3). In the same cycle the
  coordinate engine takes ``TWIST``, ``PATCH`` and ``DATELINE``, and
  it builds the whole table from these values and the copy of
  ``DIM``.
* A write of ``DIM``, ``COORD``, ``TWIST``, ``PATCH`` or ``DATELINE``
  changes the register at once, and a read returns the new value.
  Whether it comes during a rebuild or outside one, it takes effect at
  the next rebuild, for the heads of that table's epoch. Heads of the
  current epoch keep the routes of the active table. An ``EPOCH``
  write or a swap leaves the copies as they are, and software cannot
  read them.
* A write of 1 to ``COMMAND`` bit 0 starts a rebuild of the shadow
  tables. It is refused with ``csr_err`` while a rebuild or drain
  runs or while ``OLD_PACKETS`` is not 0, because the shadow table is
  then still in use.
  ``OLD_PACKETS`` counts only packets inside the unit, so software must
  start a rebuild only when no packet of the shadow's epoch is left on
  the links either. A head of that epoch arriving during the rebuild is
  counted in ``ERR_SHADOW``.
* A rebuild is also refused for 7 cycles after a swap or an accepted
  ``EPOCH`` write, while ``OLD_PACKETS`` settles. Every accepted
  ``EPOCH`` write, even of the value it holds, cancels a completed
  rebuild, because a write can change which table is the shadow.
* A write of 1 to ``COMMAND`` bit 1 starts a drain. It is refused
  with ``csr_err`` while a rebuild or drain runs, or when no rebuild
  has completed since the last swap.
* Writing both command bits at once is refused.

5 Route tables and routes
=========================

5.1 Entry format
----------------

Each port has two route tables of 256 entries, table 0 and table 1.
The table named by the current epoch is the active table and the
other is the shadow. An entry describes one destination group, as the
following table shows.

=========== =========== =========================================================
Bits        Field       Meaning
=========== =========== =========================================================
``[3:0]``   x           X coordinate of the group
``[7:4]``   y           Y coordinate
``[11:8]``  z           Z coordinate
``[15:12]`` twist_y     Y shift taken on an X wraparound
``[19:16]`` twist_z     Z shift taken on a Y wraparound
``[22:20]`` dateline    Dateline mask for X, Y and Z
``[23]``    valid       The group exists in the current slice
``[31:24]`` zero        Written as 0
=========== =========== =========================================================

5.2 Rebuild
-----------

A rebuild writes entry g of the shadow table of all eight ports in
one cycle, for g from 0 to 255 in order, and takes 256 cycles when no
lookup collides. It uses the configuration of its start (section
4.2). With ``bx``, ``by`` and ``bz`` the three ``DIM``
fields and ``kx = 2**bx`` (and so on), entry g is computed as follows.

* The group's place in the slice is ``lx = g[bx-1:0]``, ``ly`` the
  next ``by`` bits of g and ``lz`` the next ``bz`` bits, with bits
  above bit 7 read as 0.
* ``x = (lx + PATCH.x) mod kx``, and likewise y and z.
* ``twist_y = TWIST[3:0] mod ky`` and ``twist_z = TWIST[7:4] mod kz``.
* ``dateline[d] = DATELINE[d]`` when ring d has more than one chip,
  else 0.
* ``valid`` is 1 when g is below ``2**(bx+by+bz)``.

A lookup and a rebuild write never use one table in one cycle. When a
head flit of the shadow's epoch reaches the table of its port during a
rebuild, its lookup takes the cycle, the rebuild writes nothing and
repeats the entry in the next cycle, and the port's ``ERR_SHADOW``
count is incremented. That head is routed from whatever the shadow
entry holds, with the copy that the running rebuild loaded, so its
route is undefined. It still leaves on exactly one port.

5.3 Route compute
-----------------

Each head flit is routed by the entry of its group in the table that
its epoch bit names, with that table's copy of ``COORD`` (own
coordinates m) and ``DIM`` (ring sizes k), loaded when the latest
rebuild of that table started (section 4.2). Arithmetic on a coordinate is mod
the ring size, and ``ring(a, k) = min(a mod k, k - a mod k)`` is the
distance around a ring. The dimension order is X, then Y, then Z.
The coordinates of the entry and of ``COORD`` are taken mod the ring
size before they are compared (``x != m.x`` compares ``x mod kx``
with ``m.x mod kx``, and likewise in Y and Z).

* If ``valid`` is 0, the packet goes to port 6 with class 0 and
  ``ERR_ROUTE`` is incremented.
* If ``x != m.x``, the packet moves in X. The direct direction goes
  toward x without passing the wraparound, over ``|x - m.x|`` hops.
  The other direction passes the wraparound, over ``kx - |x - m.x|``
  hops, and the packet's Y coordinate then shifts by ``+twist_y``
  when it wraps in +X and by ``-twist_y`` in -X. Each direction costs
  its X hops plus the Y distance left, ``ring(y - m.y, ky)`` for the
  direct one and ``ring(y - m.y - shift, ky)`` for the other. The
  wraparound direction is taken only when it costs less. The port is
  0 for +X and 1 for -X, and the class is ``dateline[0]`` when the
  wraparound direction is taken, else 0.
* Otherwise, if ``y != m.y``, the same rule in Y with ``twist_z`` and
  the Z distance gives port 2 (+Y) or 3 (-Y) and class
  ``dateline[1]`` on a wraparound.
* Otherwise, if ``z != m.z``, Z is taken the shorter way, direct on a
  tie, giving port 4 (+Z) or 5 (-Z) and class ``dateline[2]`` on a
  wraparound.
* Otherwise the group is the chip's own, and the packet goes to port
  6 when ``local`` is 0 and to port 7 when it is 1, with class 0.

6 Drain and epoch swap
======================

A re-patch runs in this order. Software writes ``DIM``, ``COORD``,
``TWIST``, ``PATCH`` and ``DATELINE``, starts a rebuild and waits for
``STATUS`` bit 8. Heads of the current epoch that arrive meanwhile
keep their routes, since the active table and its copy of ``DIM`` and
``COORD`` do not change. Software then writes ``REPATCH`` and starts
a drain. The
link layer of each re-patched link stops its partner at a packet
boundary and raises ``lnk{p}_idle``.

A port is quiesced when ``lnk{p}_idle`` is 1 and the last flit that
arrived on each of its VCs was a tail (or none has arrived since the
core reset). The drain ends when every port that ``REPATCH`` names is
quiesced. In that cycle the epoch of all eight ports changes, the
drain ends and ``STATUS`` bit 9 is set. A drain with ``REPATCH`` = 0
swaps in the cycle after it starts. ``REPATCH`` is read in every cycle
of the drain. A change of ``lnk{p}_idle`` at the pins in cycle c shows
in ``QUIESCED`` from cycle c+3. Complete packets still buffered
are forwarded as usual and keep their routes.

``OLD_PACKETS`` counts packets in the unit whose epoch bit differs
from the current epoch, from the arrival of the head to the departure
of the tail. A head on the link pins in cycle h is counted from cycle
h+8, and a packet whose tail is on the crossbar outputs in cycle t is
no longer counted from cycle t+6.

7 Collisions
============

Wherever two requests can meet on one resource, the outcome is given
in the following table.

=========================================== ==========================================================
Case                                        Outcome
=========================================== ==========================================================
Grant and arrival on one VC in one cycle    Both take effect. If the arriving flit is the one after the
                                            granted flit, it goes straight to the head register and the
                                            buffer is not read.
Write and read of one buffer slot           Never happens. A slot is read only after it was written in
                                            an earlier cycle, and the case above takes the bypass.
Grant for a VC in reset                     Ignored and not counted.
Lookup and rebuild write on one table       The lookup wins, the write repeats in the next cycle, and
                                            ``ERR_SHADOW`` counts it (section 5.2).
Swap and a lookup in one cycle              The lookup uses the epoch bit of its own head, so the swap
                                            does not change it.
Configuration write during a rebuild        A write of ``DIM``, ``COORD``, ``TWIST``, ``PATCH`` or
                                            ``DATELINE`` changes the register and not the running
                                            rebuild, and takes effect at the next rebuild (section
                                            4.2). ``EPOCH`` and ``COMMAND`` writes are refused (section
                                            4.2), and other registers behave as outside a rebuild.
``ERRORS{p}`` write, error in one cycle     The clear wins, and the error in that cycle is lost.
``STATUS`` write, done event in one cycle   The new done bit is set.
Two resets                                  Any order and overlap. The effects add (section 3).
Register access and a core reset            The access ends with ``csr_err``, or waits if not started.
Register access and a register reset        The access is dropped without ``csr_ack``.
=========================================== ==========================================================

8 Revision 1.1
==============

Revision 1.1 changes the register file alone. Software can take the
error counts without losing an error that arrives meanwhile, and the
counts can raise the interrupt. Ports, clocks, resets, memories, the
pipeline and the other registers are as sections 1 to 7 describe.
Where this section differs from them, it applies to revision 1.1.
``ID[7:4]`` tells the two revisions apart.

8.1 Register changes
--------------------

The registers that revision 1.1 changes are listed in the following
table. Reset values are 0 unless given, and WS marks fields from which
a write subtracts.

========= ================ ====== ===========================================================
Address   Name             Access Fields
========= ================ ====== ===========================================================
0x0000    ``ID``           RO     [31:16] 0x5254, [7:4] revision (1), [3:0] ``VCS``
0x0024    ``STATUS``       RO/W1C [0] rebuild busy, [1] drain busy, [2] unit empty,
                                  [8] rebuild done, [9] swap done (W1C),
                                  [10] error pending (RO)
0x0028    ``IRQ_ENABLE``   RW     [0] rebuild done, [1] swap done, [2] error pending
0x0040+4p ``ERRORS{p}``    RO/WS  [7:0] ``ERR_LINK``, [15:8] ``ERR_GRANT``, [23:16]
                                  ``ERR_SHADOW``, [31:24] ``ERR_ROUTE``, saturating
                                  counts that a write decreases (section 8.2)
========= ================ ====== ===========================================================

Revision 1.0 reads 0 in ``ID[7:4]``, ``STATUS[10]`` and
``IRQ_ENABLE[2]``. All 32 bits of ``csr_wdata`` now reach the core
domain, and ``ERRORS{p}`` is the only register that uses bits 31 to 12.

8.2 Error counts
----------------

Each count is incremented on its error and saturates at 255, as in
revision 1.0. A write to ``ERRORS{p}`` subtracts each byte of the
written value from the matching count of port p and stops at 0, so a
count c written with byte b becomes c - b when c is greater than b,
and 0 otherwise. Software reads ``ERRORS{p}`` and writes the value
that it read back to the same address. Errors that arrived between the
read and the write stay in the counts. A write of 0xFFFFFFFF clears
all four counts, and a write of 0 changes none. Writes to
``ERRORS{p}`` are never refused. Note that a driver written for
revision 1.0 that clears the counts by writing 0 no longer clears
them.

``STATUS[10]`` is 1 while any count of any ``ERRORS{p}`` is not 0. It
is a register loaded in every core cycle from the counts, so it
follows them one core cycle later. It falls once every count that was
read has been written back, and stays at 1 if another error arrived
in the meantime. A write to ``STATUS`` bit 10 has no effect. A read
of ``STATUS`` that starts after the ``csr_ack`` of a write to
``ERRORS{p}`` shows the counts after that write, because an access
takes several core cycles.

``IRQ_ENABLE[2]`` adds ``STATUS[10]`` to the interrupt. ``csr_irq``
is 1 while (``STATUS[8]`` and ``IRQ_ENABLE[0]``) or (``STATUS[9]``
and ``IRQ_ENABLE[1]``) or (``STATUS[10]`` and ``IRQ_ENABLE[2]``), and
it passes the core register and the synchronizer of the other two
sources. The interrupt is a level, so software ends it by writing back
the counts. Note that a driver written for revision 1.0 that writes
ones to unused bits of ``IRQ_ENABLE`` enables this interrupt.

The delays from a change of the counts or of ``IRQ_ENABLE`` to the
register port are listed in the following table, with cycle t the
first core cycle in which the new value is held.

================================= ============================================================
Change in core cycle t            Seen at the register port
================================= ============================================================
A count becomes non-zero, or the  ``STATUS[10]`` changes in core cycle t+1. With
last non-zero count becomes 0     ``IRQ_ENABLE[2]`` at 1, ``csr_irq`` changes by the third
                                  rising edge of ``reg_clk`` after core cycle t+2 begins.
Write to ``IRQ_ENABLE``           ``csr_irq`` shows the new enable no later than the ``reg_clk``
                                  cycle after ``csr_ack`` of the write.
================================= ============================================================

8.3 Collisions
--------------

The cases that revision 1.1 adds to section 7 are listed in the
following table. The first row replaces the row of section 7 for a
write to ``ERRORS{p}`` and an error in the same cycle.

=========================================== ==========================================================
Case                                        Outcome
=========================================== ==========================================================
``ERRORS{p}`` write, port p error at once   The write subtracts first, and the error is then counted,
                                            saturating at 255. A count of 5 written with 5 becomes 1,
                                            and a count of 255 written with 0 stays 255.
Write-back to all 0s, new error at once     ``STATUS[10]`` stays at 1, because the new error leaves its
                                            count at 1.
``IRQ_ENABLE`` write, ``STATUS[10]`` at 1   Setting bit 2 raises ``csr_irq``, and clearing it lowers
                                            ``csr_irq`` unless another enabled source holds it
                                            (section 8.2 gives the delay). No error is lost, and
                                            none is latched.
``STATUS`` write with bit 10 set            Bit 10 is unchanged. Bits 8 and 9 are cleared where the
                                            written value has a 1, as in revision 1.0.
Core reset                                  The counts, ``STATUS[10]`` and ``IRQ_ENABLE`` are cleared.
=========================================== ==========================================================

9 Revision 1.2
==============

Revision 1.2 is the block with two VCs per port (``VCS`` = 2) and the
function of revision 1.1. Its top module is ``palmas_rtr_vc2``, so
that its views and those of ``palmas_rtr`` can sit in one library.
Clocks, resets, memories, the pipeline, the route tables, the drain
and the registers are as sections 1 to 8 describe with ``VCS`` = 2.
Where this section differs from them, it applies to revision 1.2.

9.1 Identification
------------------

``ID`` reads 0x52540012 in revision 1.2. Its fields are given in the
following table, with those of the earlier revisions for comparison.

========== ================== ============= ==============
Revision   Top module         ``ID[7:4]``   ``ID[3:0]``
========== ================== ============= ==============
1.0        ``palmas_rtr``     0             3
1.1        ``palmas_rtr``     1             3
1.2        ``palmas_rtr_vc2`` 1             2
========== ================== ============= ==============

Software tells revision 1.2 from 1.1 by ``ID[3:0]``.

9.2 Port widths
---------------

The ports whose width follows ``VCS`` are listed in the following
table with their width in revision 1.2. Every other port keeps the
width that section 2 gives, and ``lnk{p}_vc``, ``sa{p}_gnt_vc`` and
``xb{p}_vc`` stay 3 bits wide.

====================== ===== ====== ===============================================
Port                   Dir   Width  Bits
====================== ===== ====== ===============================================
``lnk{p}_credit``      out   2      [v] VC v
``sa{p}_req``          out   2      [v] VC v
``sa{p}_req_more``     out   2      [v] VC v
``sa{p}_req_port``     out   6      [2:0] VC 0, [5:3] VC 1
``sa{p}_req_class``    out   2      [v] VC v
====================== ===== ====== ===============================================

9.3 Buffers and credits
-----------------------

Each port keeps its 128 buffer slots in the four buffer SRAMs, and
each of its two VCs owns 64 of them. The sizes per port are listed in
the following table.

====================== ==========================================================
Item                   Revision 1.2
====================== ==========================================================
Buffer slots per VC    64
Credits per VC         64 after the core reset and after ``lnk{p}_idle`` falls,
                       returned in 64 consecutive cycles
Head registers         2, one for each VC
Route store per VC     64 entries of 4 bits
Tail store per VC      64 entries of 1 bit
====================== ==========================================================

The partner of a link therefore holds at most 64 credits of each VC,
and a flit on a VC whose 64 credits are used is a link error (section
2.2).

9.4 VC numbers 2 to 7
---------------------

The VC fields on the link and on the grant are 3 bits wide, so values
2 to 7 name no VC in revision 1.2 and are protocol errors. The block
treats them as section 2 gives for a VC number at or above ``VCS``.
The outcomes are listed in the following table.

============================ ==================================================================
Case                         Outcome
============================ ==================================================================
Link flit of VC 2 to 7       A head, body or tail flit with ``lnk{p}_vc`` from 2 to 7 is
                             dropped, and ``ERR_LINK`` of port p is incremented once. It uses
                             and returns no credit and leaves the packets in progress on VCs 0
                             and 1 as they were. A head flit is still looked up (section 2.2).
Grant of VC 2 to 7           A grant with ``sa{p}_gnt_vc`` from 2 to 7 is unservable. It is
                             ignored, ``ERR_GRANT`` of port p is incremented, and no flit
                             leaves. It counts as a grant for the grant rule (section 2.3).
============================ ==================================================================

10 Revision 2
=============

Revision 2 routes every head with the configuration copy of its own
table, as sections 3 to 7 describe, so that a re-patch leaves the
routes of the current epoch as they were. It is built with three VCs
(top module ``palmas_rtr``) and with two (``palmas_rtr_vc2``), and
otherwise has the function of revision 1.1 or 1.2. Where this section
differs from sections 8 and 9, it applies to revision 2.

10.1 Identification
-------------------

``ID[7:4]`` reads 2 in revision 2, and ``ID[3:0]`` gives ``VCS``. The
fields of every revision are listed in the following table.

========== ================== ============= ==============
Revision   Top module         ``ID[7:4]``   ``ID[3:0]``
========== ================== ============= ==============
1.0        ``palmas_rtr``     0             3
1.1        ``palmas_rtr``     1             3
1.2        ``palmas_rtr_vc2`` 1             2
2, 3 VCs   ``palmas_rtr``     2             3
2, 2 VCs   ``palmas_rtr_vc2`` 2             2
========== ================== ============= ==============

10.2 Earlier revisions
----------------------

Revisions 1.0, 1.1 and 1.2 keep no configuration copy. Route compute
reads ``DIM`` and ``COORD`` from the registers for every head, and a
write takes effect for heads that arrive two cycles after it,
whatever their epoch. The coordinate engine reads ``DIM``, ``TWIST``,
``PATCH`` and ``DATELINE`` in every cycle of a rebuild. In these
revisions a write of ``DIM`` or ``COORD`` in the re-patch order of
section 6 therefore changes the routes of heads of the current epoch
on the links that are not re-patched, and a configuration write
during a rebuild takes effect in the middle of it. No order of writes
avoids this while heads of the current epoch still arrive. A core
reset clears ``DIM`` and ``COORD`` as well, so after a core reset
alone software must write back the values that the active table was
built with, together with ``EPOCH``, before traffic resumes.
