run,netlist,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
place-1,first full synthesis (64485 cells),detailed placement,,12509,64.1,-86.3,-351.4,not run,not run,not routed,runs/place-1.rst
place-2a,first full synthesis (64485 cells),detailed placement,72375,12530,64.1,-202.3,-2840.5,not run,not run,not routed,runs/place-2.rst
place-2,first full synthesis (64485 cells),detailed placement,72073,12498,64.1,-70.8,-526.5,-1.4,not run,not routed,runs/place-2.rst
place-3,first full synthesis (64485 cells),detailed placement,72546,12565,64.2,-62.8,-84.9,-4.8,not run,not routed,runs/place-3.rst
place-4,first full synthesis (64485 cells),detailed placement,72585,12559,64.2,-44.1,-136.5,-5.6,not run,not routed,runs/place-3.rst
place-5,first full synthesis (64485 cells),detailed placement,71216,12545,64.2,17.0,0.0,-5.4,0 (1 edge at adjusted capacity),not routed,runs/place-5.rst
place-6,first full synthesis (64485 cells),detailed placement,71179,12520,64.1,24.3,0.0,-4.2,0 (no edge over capacity),not routed,runs/place-6.rst
place-7,first full synthesis (64485 cells),detailed placement,71179,12520,64.1,24.2,0.0,-4.8,0 (no edge over capacity),not routed,runs/place-7.rst
route-1,first full synthesis (64485 cells),ECO on the routed database,85988,14077,65.0,12.6,0.0,7.2,0 (2 edges at adjusted capacity),0,runs/route-1.rst
route-2,first full synthesis (64485 cells),ECO on the routed database,83822,13799,64.8,22.1,0.0,8.7,0 (6 edges at adjusted capacity),0,runs/route-2.rst
route-3,first full synthesis (64485 cells),ECO on the routed database,84945,13960,64.9,20.0,0.0,7.7,0 (5 edges at adjusted capacity),0,runs/route-3.rst
signoff-3,first full synthesis (64485 cells),whole sign-off from a clean checkout (route-3 layout),86000,14007,65.3,22.0,0.0,7.7,0 (5 edges at adjusted capacity),0,runs/signoff-3.rst
route-4,first full synthesis (64485 cells),ECO on the routed database,71650,12754,64.3,12.0,0.0,5.3,0 (4 edges at adjusted capacity),0,runs/route-4.rst
lead-30,first full synthesis (64485 cells),global route,71811,12885,64.3,22.9,0.0,5.0,not read,not routed,runs/route-5.rst
lead-35,narrowed crossing bounds (64470 cells),ECO on the routed database,73967,13145,64.5,5.0,0.0,5.5,0 (no edge over capacity),0,runs/route-5.rst
lead-40,narrowed crossing bounds (64470 cells),ECO on the routed database,74102,13329,64.6,10.4,0.0,5.1,not read,not read,runs/route-5.rst
lead-0,narrowed crossing bounds (64470 cells),ECO on the routed database,74285,13216,64.5,15.6,0.0,5.2,0 (no edge over capacity),0,runs/route-5.rst
lead-25,narrowed crossing bounds (64470 cells),ECO on the routed database,72434,13112,64.5,44.1,0.0,5.4,0 (1 edge at adjusted capacity),0,runs/route-5.rst
route-5,narrowed crossing bounds (64470 cells),ECO on the routed database,72501,12935,64.4,20.3,0.0,5.5,0 (1 edge at adjusted capacity),0,runs/route-5.rst
g-1,narrowed crossing bounds (64470 cells),final stage (placed design failed the floorplan check),not read,not read,not read,not read,not read,not read,not read,not read,runs/route-6.rst
g-3,narrowed crossing bounds (64470 cells),final stage (placed design failed the floorplan check),not read,not read,not read,not read,not read,not read,not read,not read,runs/route-6.rst
route-6,narrowed crossing bounds (64470 cells),ECO on the routed database,73970,13463,64.6,15.3,0.0,5.4,0 (2 edges at adjusted capacity),0,runs/route-6.rst
signoff-4,narrowed crossing bounds (64470 cells),whole sign-off from a clean checkout (route-6 layout),75025,13510,65.0,17.5,0.0,1.8,0 (2 edges at adjusted capacity),0,runs/signoff-4.rst
release-1,narrowed crossing bounds (64470 cells),release sign-off from a clean checkout (route-6 layout),75025,13510,65.0,17.5,0.0,1.8,0 (2 edges at adjusted capacity),0,runs/release-1.rst
release-2,narrowed crossing bounds (64470 cells),release sign-off and hand-off from a clean checkout (route-6 layout),75025,13510,65.0,17.5,0.0,1.8,0 (2 edges at adjusted capacity),0,runs/release-2.rst
eco-1,patched copy of release 1.1 (64504 cells),ECO stages on the route-6 database,75327,13547,65.1,15.3,0.0,5.4,not read,0,runs/eco-1.rst
eco-signoff-1,patched copy of release 1.1 (64504 cells),ECO sign-off (jtf_eco) on the eco-1 layout,75327,13547,65.1,17.0,0.0,1.7,not read,0,runs/eco-1.rst
release-3,patched copy of release 1.1 (64504 cells),release sign-off of jtf and jtf_eco and hand-off from a clean checkout (eco-1 layout),75327,13547,65.1,17.0,0.0,1.7,not read,0,runs/release-3.rst
before-1,folded RTL of version 2 (64504 cells),sign-off of release 1.1's scripts from a clean checkout of df9d2e3,74582,13069,64.8,-2.0,-2.0,4.6,not read,0,runs/before-1.rst
tree-15,folded RTL of version 2 (64504 cells),designed clock tree; ECO stages on 8 threads (flow extraction),75078,13332,64.6,23.1,0.0,6.2,not read,0,runs/tree-1.rst
signoff-5,folded RTL of version 2 (64504 cells),whole sign-off from a clean checkout of cb270d6 (tree-16 with the hold gaps),76040,13202,64.9,42.0,0.0,4.4,not read,0,runs/signoff-5.rst
signoff-6,folded RTL of version 2 (64504 cells),whole sign-off from a clean checkout of 33567e4 (trial tree-21a: chains end at their scan_out pins; few-cell repair at global route),75079,13030,64.4,32.9,0.0,6.3,not read,0,runs/tree-2.rst
signoff-7,folded RTL of version 2 (64504 cells),whole sign-off from a clean checkout of d81ecde (trial tree-23b: chains start in the band),75884,13136,64.5,29.2,0.0,6.9,not read,0,runs/signoff-7.rst
bus-2,folded RTL of version 2 (64504 cells),final stage on 4 threads with placed bus repeaters (flow extraction),75990,13147,64.5,21.9,0.0,8.1,not read,0,runs/bus-2.rst
ndr-1,folded RTL of version 2 (64504 cells),final (flow figures on build/jtf from the clock tree stage; signoff-7 placement; clock lines at the wide width of the layer tables),73194,12862,64.3,23.1,0.0,8.2,not read,0,runs/ndr-1.rst
estimate-1,folded RTL of version 2 (64504 cells),detailed route from the tree stage with the fitted clock layer values (not kept),73399,12875,64.3,19.3,0.0,-16.2 (before hold repair),not read,not read,runs/estimate-1.rst
tree-3,folded RTL of version 2 (64504 cells),final (flow figures of trial h3: second-round clock tree at the least width; other trials in the record),75303,12970,64.4,20.6,0.0,8.0,not read,0,runs/tree-3.rst
signoff-8,folded RTL of version 2 (64504 cells),whole sign-off from a clean checkout of eefda3f (trial h2),74428,12911,64.3,26.8,0.0,7.0,not read,0,runs/signoff-9.rst
signoff-9,folded RTL of version 2 (64504 cells),whole sign-off from a clean checkout of f83307e (trial h3),75303,12970,64.4,27.2,0.0,5.6,not read,0,runs/signoff-9.rst
signoff-10,folded RTL of version 2 (64504 cells),whole sign-off from a clean checkout of dfd509c (trial i4),74279,12891,64.7,25.2,0.0,8.1,not read,0,runs/signoff-11.rst
signoff-11,folded RTL of version 2 (64504 cells),whole sign-off from a clean checkout of 0631189 (trial j1),74517,12915,64.7,30.8,0.0,7.0,not read,0,runs/signoff-11.rst
