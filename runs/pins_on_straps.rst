Port pins on supply straps
==========================

The first detailed route of the crossbar stopped before it began::

    [ERROR DRT-0073] No access point for PIN/opd0_data[147]. 89 pins have none. Fixed metal, fill,
    blockages, neighbours or the die's edge shut them in.

The pins are spread evenly along their edges in the floorplan stage, before the power grid exists. The
outer slices' row and operand pins (642 on each side) lie on M6 every 0.087 um, and the crossbar's M6
straps run across them every 5.4 um. ``opd0_data[147]`` stood at y = 25.232 um, on the VDD strap that
spans 25.236 to 25.524 um. The straps start 0.14 um inside the die edge, so a pin box alone does not
touch them, yet they shut the pin in.

The grid stage now moves every signal pin that lies on a strap of its own layer, or within one pitch of
it along the edge and 1 um into the die, to the nearest free track along its edge. It moved:

============== ========= ========= =========
Level          M5        M6        M7
============== ========= ========= =========
lane_slice     31
operand_xbar   2         194
exec_cluster   1                   5
============== ========= ========= =========

The slice's moved pins are L1 pins on the south edge, which the top follows, since its L1 pins are placed
straight across from the slices' own. After the move every level routed with no violation (crossbar in
3 s, slice in 41 s, top in 12 s on 8 threads).

Not checked: whether the moved crossbar pins still line up with the outer slices' M6 wires as well as
before. The top routes them without violation.
