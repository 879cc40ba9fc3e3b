Run r15: first release run of the cut fill
==========================================

Run r15 was ``make signoff`` from a fresh clone of commit ``bcd6d88`` with an empty build folder. It was the first
run of the fill cut from each layer's free space (*Wrangel-RTE specification*, Fill) and of the ECO that strengthens
the weak drivers on the memory inputs' paths. The tile's DEF came out byte-identical to release 1.1's, and the tile
passed every sign-off check but DRC:

.. code-block:: text

   FAIL  drc          3 of 11 items passed, 1093 s
           fail rule/M2Fil.a2: 84 of '5.18. M2Fil.a2 : Max. Metal2:filler width is 5.0 um' at (380.12, 150.34) in rte_tile, ...
           fail rule/M3Fil.a2: 6 of '5.18. M3Fil.a2 : Max. Metal3:filler width is 5.0 um' at (464.70, 888.93) in rte_tile, ...
           fail rule/M4Fil.a2: 6 of '5.18. M4Fil.a2 : Max. Metal4:filler width is 5.0 um' at (596.40, 827.84) in rte_tile, ...
           fail rule/metal1_filler_Offgrid: 422 of '3.1 metal1_filler_Offgrid: ...' at (1.50, 1032.98) in rte_tile, ...
           fail rule/metal2_filler_Offgrid: 23289 of '3.1 metal2_filler_Offgrid: ...'
           fail rule/metal3_filler_Offgrid: 11130 of '3.1 metal3_filler_Offgrid: ...'
           fail rule/metal4_filler_Offgrid: 14002 of '3.1 metal4_filler_Offgrid: ...'
           fail rule/metal5_filler_Offgrid: 49904 of '3.1 metal5_filler_Offgrid: ...'
   SIGNOFF FAIL rte_tile (not signed off): 28 passed; failed: drc

The first marker of M2Fil.a2 is two Metal2 fill shapes, (376.36, 147.84; 381.08, 151.94) and (380.205, 147.84;
383.87, 152.84), which overlap by 0.48 um2. The stage's opening (a shrink by 0.5 um and a grow back) leaves its
pieces unmerged, and its size guard checked each piece alone, while the deck merges the layer and sees one shape of
7.5 x 5.0 um. The off-grid fill came from the open-area gap, computed as 3.386 um, and from the neck and gap cuts,
centred between grid points. The fill's own review (design review, rows F7 and F8) found the same two faults at the
macro, where 466 merged shapes were over 5 um.

The fix (commit ``4ea1619``) merges the result of every step, cuts oversize merged shapes in the same rounds as necks
and gaps, rounds the gap up to 3.39 um and widens every cut out to the 5 nm grid. The stage now fails on fill off the
grid. On r15's layouts the kit's metal-filler and off-grid tables then gave no marker at the tile, and the
metal-filler table none at the macro.

The macro's layout of r15 was built and filled but not signed off. Its ECO strengthened 20 drivers (one more,
``remap13741``, a ``sg13g2_a22oi_1``, has no stronger size) and ended at +0.682 ns of setup and +0.139 ns of hold in
the flow's own timing. The tile's release run, the macro's sign-off and the macro's extra-rules DRC were stopped, and
run r16 followed from a fresh clone. Its layout databases are byte-identical to r16's, whose
record holds the pictures of the fill and of the macro's density.
