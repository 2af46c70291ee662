Runs
====

Each run that decided something has a record beside this table. WNS and hold
are the worst setup and hold slack at the stage reached (slow and fast corner),
TNS is the setup TNS there, and area is the standard cells' area without fill.

====================================  =======  ==============  =======  =======  =======  ========  ====  ==========
Record                                Netlist  Stage reached   WNS      TNS      Hold     Overflow  DRC   Area (um2)
====================================  =======  ==============  =======  =======  =======  ========  ====  ==========
cts_sram_lead (balanced SRAMs)        trial    clock tree      0.117    0.000    0.050    n/a       n/a   n/a
cts_sram_lead (lead 0.4 ns)           trial    clock tree      0.343    0.000    0.051    n/a       n/a   1,632,800
crossbar_congestion (notes' cuts)     trial    global route    0.495    0.000    0.051    8         n/a   n/a
crossbar_congestion (density 0.45)    trial    extracted       0.339    0.000    0.049    0         0     n/a
route_to_gds                          trial    extracted       0.609    0.000    0.040    0         0     1,649,800
route_to_gds                          real     extracted       0.484    0.000    0.052    0         0     1,609,378
cts_clock_gates (gates as sinks)      gated    global route    -3.902   -3519    0.003    42        n/a   1,704,132
cts_clock_gates (gated first)         gated    clock tree      0.243    0.000    0.050    n/a       n/a   1,662,549
route_to_gds                          gated    extracted       0.322    0.000    0.050    0         0     1,669,114
crossbar_congestion (strip, 0.60)     frozen   extracted       0.145    0.000    0.068    0         0     1,665,757
signoff_whole (first, 0.60)           frozen   sign-off        1.689    0.000    0.082    0         n/a   1,665,757
crossbar_congestion (0.45, west gap)  frozen   extracted       0.259    0.000    0.049    0         0     1,694,780
signoff_whole (second, 0.45)          frozen   sign-off        1.463    0.000    0.083    0         0     1,694,780
timing_correlation (aim after place)  frozen   extracted       1.452    0.000    0.094    0         0     1,694,780
timing_correlation (rerun, ported)    frozen   sign-off        1.359    0.000    0.055    0         n/a   n/a
eco (release layout, no change)       frozen   extracted       1.283    0.000    0.057    0         0     1,618,309
signoff_whole (third, release)        frozen   sign-off        1.359    0.000    0.055    0         0     1,618,309
fill_density (fill grounded)          frozen   extracted       0.982    0.000    0.056    0         n/a   1,618,309
release_1_1 (whole run, filled)       frozen   sign-off        1.359    0.000    0.055    0         0     1,618,309
release_1_2 (whole run, filled)       span     sign-off        1.289    0.000    0.049    0         0     1,679,886
release_1_3 (whole run, filled)       gates    sign-off        1.316    0.000    0.071    0         0     1,657,825
cts_skew (clock resized in the ECO)   gates    extracted       1.343    0.000    0.078    0         0     1,647,756
lane_multiplier (Booth tree)          trim     global route    1.397    0.000    0.065    0         n/a   1,577,826
lane_multiplier (operators)           mul      global route    0.872    0.000    0.067    0         n/a   1,581,059
release_2_0 (whole run, filled)       area     sign-off        1.528    0.000    0.067    0         0     1,512,778
release_2_1 (first run, Metal4 0.15)  area     sign-off        1.568    0.000    0.074    0         0     1,597,684
release_2_1 (whole run, filled)       area     sign-off        1.588    0.000    0.079    0         0     1,600,382
trial_change (metal-only change)      cull     sign-off        1.282    0.000    0.078    n/a       0     1,600,382
release_2_1 (second run, b353436)     area     sign-off        1.588    0.000    0.079    0         0     1,600,382
trial_change (spliced netlist)        cull     sign-off        1.282    0.000    0.078    n/a       0     1,600,382
release_2_2 (whole run, filled)       mends    sign-off        1.586    0.000    0.083    0         0     1,723,214
release_2_3 (first run, strip 40)     flags    extracted       1.576    0.000    0.079    0         0     n/a
release_2_3 (strip 60)                flags    global route    0.740    0.000    0.063    0         n/a   n/a
release_2_3 (second run, 99da011)     flags    sign-off        1.580    0.000    0.076    0         0     1,950,863
release_2_3 (release run, 5bde25b)    flags    sign-off        1.580    0.000    0.076    0         0     1,950,863
release_2_4 (ECO as release 2.3)      history  extracted       0.378    0.000    0.081    0         0     2,119,769
release_2_4 (slew buffers)            history  extracted       1.332    0.000    0.081    0         0     2,119,813
release_2_4 (whole run, 2d205cd)      history  sign-off        1.331    0.000    0.081    0         0     2,119,813
====================================  =======  ==============  =======  =======  =======  ========  ====  ==========

The release 2.1 rows count the 86,108 um2 of spare cells in the area, and the
cull netlist is the patched RTL of the trial change (82,346 cells, 10,814
registers), mapped onto release 2.1's spares. The trial netlist is ``build/flow/full/wae.v`` (104,449 cells), the real one
``build/synth/wae.v`` (95,554 cells), and the gated one a later synthesis of
it with 31 clock gates (96,481 cells), and the frozen one that of commit
``d29da95`` (96,481 cells, 11,310 registers). The span netlist is that of commit ``c462340`` with the span registers (99,353 cells, 11,904 registers). The gates netlist is that of commit ``ecb646f`` with 200 clock gates (84,928 cells, 11,905 registers). The trim netlist is that of commit ``38ae5b3`` with the trimmed lanes (84,294 cells, 11,170 registers), and the mul netlist that of commit ``bb79622`` with the lane multipliers written as operators (83,566 cells, 11,170 registers). The area netlist is that of commit ``c389838``, release 2.0's RTL freeze (82,126 cells, 10,812 registers). The mends netlist is that of commit ``e9fd38e``, release 2.2's RTL (86,444 cells, 11,817 registers). The flags netlist is that of commit ``eefa8b5``, release 2.3's RTL (96,189 cells, 13,897 registers); its first run stopped on the congestion check, and the strip row is the floorplan of ``99da011`` judged at global routing. The release run's routed layout is the second run's, with the fill's third pass. The history netlist is that of commit ``50fd178``, release 2.4's RTL (100,010 cells, 15,657 registers); its ECO rows are the first and fifth of ``runs/release_2_4.rst``. The first synthesis record
gives the cell counts for each lane count. Sign-off's own timing of the three
routed layouts read setup 1.537, 1.376 and 1.743 ns and hold 0.091, 0.119 and
0.069 ns.

The timing correlation record compares the flow's worst setup path with
sign-off's arc by arc on the layout of commit ``7e14ca2``; its first row is
that layout re-extracted with the new timing set-up, its second the whole
flow rerun with it. The ECO record gives what the post-route stage changed,
the views read-back record the abstract and the models against the routed
layout, and the worst page-turn record the search for the workload's curl.
The fill and density record gives the fill stage, the density before and
after it and the filled layout's timing with every fill shape grounded. The
SDC read-back record compares the plain constraints with sign-off's timing,
and the release 1.1 record its whole run and release run against release
1.0. The record of the release 1.2 bench on release 1.1 shows the bench failing
on the older span lane.
The release 1.2 record gives its whole run and release run against release
1.1, and the span cycles record where each lane's cycles go on the overrun
line in both releases. The release 1.2 power record splits that release's
workload power by class and unit, gives each register group's load duty and
the power of an idle block, and plans the clock gates. The release 1.3
record gives the gates, the power and clock figures, its whole run and
release run against release 1.2. The release 1.3 area record splits the
floorplan's cell count by unit and class, lists the cells that the stages
after the floorplan add, and gives each register group's width and placed
slack, with the candidates for the area recovery of release 2.0. The clock
skew record finds where the skew of ``clk`` grows after routing, and evens it
out in the ECO stage on the extracted wires. The lane multiplier record
compares the Booth tree with the multiplier written as operators, through
global routing. The release 2.0 area record gives the recovery
unit by unit against release 1.3, the three attempts and what limits them.
