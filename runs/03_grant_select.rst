..
   ------------------------------------------------------------------
   03_grant_select.rst
   Placement at VCS 3 and the grant select fix
   ------------------------------------------------------------------

===================================
Runs 5 and 6: placement at VCS 3
===================================

The first placement at ``VCS`` = 3 (run 5, from a clean checkout in
CI's way) missed by 55.5 ps, with TNS -1.84 ns, on the grant to the
buffer read address.

::

    sa5_gnt_vc[2] (in)                    763.8
    input4256/Y (BUFx6f_ASAP7_75t_SL)     787.6
    remap18203/Y (NOR2x1p5_ASAP7_75t_SL)  810.0
    _091814_/Y (AND2x2_ASAP7_75t_SL)      837.2
    rebuffer17158/Y (BUFx3_ASAP7_75t_SL)  867.3
    _092201_/Y (AO222x2_ASAP7_75t_SL)     941.2
    rebuffer9632/Y (BUFx3_ASAP7_75t_SL)   988.7
    u_port5.u_buffer.u_slice0.u_macro/raddr_in[2]  1015.3   slack -55.5

With three VCs the read-slot select decoded all three VC bits, so the
top bit, which only tells a legal grant from an illegal one, ran
through a NOR and an AND ahead of the multiplexer. At ``VCS`` = 4 the
select had used the low two bits alone. The fix selects the slot, the
refilling flag and the flit by the low ``$clog2(VCS)`` bits. A grant at
or above ``VCS`` then aliases a real VC in those selects, but neither
the read enable nor the output register's clock gate opens for it, and
the testbench's error run checks that such grants are ignored and
counted.

================================== ========= =========
Figure                             Run 5     Run 6
================================== ========= =========
WNS (ps)                           -55.5     +12.7
TNS (ns)                           -1.84     0
Grant to buffer read address (ps)  -55.5     +28.1
Grant to flit output register (ps) \-        +18.5
Placed cells                       77,316    77,821
SLVT share (%)                     7.1       11.9
Utilization (%)                    67.2      67.5
================================== ========= =========

The outline at this commit is a core of 266.33 x 147.96 um (die
268.49 x 150.12 um), with channels of 12.20 um, an east strip of
12.10 um and a north strip of 16.59 um. The floorplan check and the
early sign-off run passed. Hold was not judged at placement.

.. image:: placed.png
