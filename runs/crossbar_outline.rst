Crossbar outline and place
==========================

The crossbar came out of synthesis at 9,899 cells and 1,504 um2, against the plan's 45,000 cells, and at
2,002 um2 after placement (run 3). Placed at the plan's 89 x 100 um, it filled 24 % of its core.

Its side pins set a lower bound on its height. Each side carries 1,284 pins, half for the neighbouring
slice and half for the outer one. At 75 % of the tracks on M4 (0.048 um) and M6 (0.064 um) one side
needs 47 um; we put the outer slice's 642 pins on M6 alone, which needs 642 x 0.064 / 0.75 = 55 um. The
width then follows from 60 % utilization:

========================= ========================= ====================================
Item                      Value                     From
========================= ========================= ====================================
Core height               55.9 um                   M6 side pins at 73 % of the tracks
Core width                60.5 um                   2,002 um2 at 60 %
Die                       62.592 x 58.05 um         core with about 1 um of margin
Utilization (run 6)       59.2 %                    ``make check-floorplan-operand_xbar``
========================= ========================= ====================================

The centre column is now the crossbar's width, so the channels on both sides stay just under 10 um. The
crossbar stands at the south end of the column (y = 5.952 um), where its M4 side pins lie at exactly the
y of the neighbouring slices' crossbar pins, and the wires from slices 1 and 2 cross the channels
straight on M4. The outer slices' wires come over the inner slices on M6 and meet their M6 pins anywhere
along the side. The top's own logic has the column north of the crossbar (62.6 x 83 um), so there is no
south region, and the L1 control wires reach the south pins through the channels.

The global route of run 6 overflowed the crossbar by 16 tracks, and the top by 1,175, mostly at the foot
of the two channels beside the crossbar (around x = 442 and 520 um, y < 30 um).
