P = 8 top, spine tracks at global route
=======================================

The plan's count gives 1,281 nets across the centre cut of the P = 8 spine
against 1,475 M4 and M6 tracks in the 40.5 um spine (87%), and two ways out:
OR the tap responses column by column towards the centre (894 nets), or a
spine of about 56 um. The global route of the P = 8 top decides between
them. It was read from the third P = 8 build (commit 9c41cb9, the released
partition's views, die 586.512 x 321.3 um, 40.5 um spine), after the clock
tree, at 6 threads.

Global route (``build/flow/p8-route.log``), after the router's extra
iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              891431        329455           36.96%             0 /  0 /  0
    M3             1110251        176708           15.92%             0 /  0 /  0
    M4              852565        314819           36.93%             0 /  0 /  0
    M5              813693        108447           13.33%             0 /  0 /  0
    M6              560768        155234           27.68%             0 /  0 /  0
    M7              364656           667            0.18%             0 /  0 /  0
    Total          4593364       1085330           23.63%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 666645 um

The first pass of the router left a few gcells one track over (its
congestion report names tap request nets among them); the extra iterations
removed every overflow.

Nets whose route guides span the centre cut (x = 293.256 um) inside the
spine (y = 140.4 to 180.9 um), from ``scripts/spine_cut.py`` on the guides
(``route.guide``) of the same run::

    python3 scripts/spine_cut.py route.guide --x 293.256 --y 140.4 180.9 --pitch M2=0.036 M4=0.048 M6=0.064
    layer    nets  tracks    use
    M1        158       -      -
    M2        404    1125  35.9%
    M3         85       -      -
    M4        458     843  54.3%
    M5         15       -      -
    M6        245     632  38.8%
    listed   1107    2600  42.6%
    nets crossing on any layer: 1064

The vertical layers' counts are guides of one gcell at the cut (vias and
pins), not crossings. The horizontal tracks count the spine's whole height
and do not take off the power straps (about 95 of the 1,475 M4 and M6
tracks, Design plan, section "Spine tracks at P = 8"). 1,064 nets cross, fewer
than the 1,281 of the plan's count, because the router takes part of the
centre logic's nets off the cut; M4, the busiest layer at the cut, is at 54%
of its tracks.

Decision: the spine stays 40.5 um and the tap responses stay ORed at the
centre, as in the RTL of both builds. Neither the top's RTL nor the
floorplan changes, so the P = 6 top needs no new build for this item.
