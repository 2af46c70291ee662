Area of release 1.3
===================

Release 1.3 (commit ``b1a5e62``, the same RTL as the head of the main branch
before release 2.0) holds 1,450,471.3 um2 of standard cells on the
floorplan's count and 1,657,824.5 um2 in its routed layout, fill left out.
This record splits the first figure by unit and class, lists the cells that
the stages after the floorplan add, and gives every register group's width
and placed setup slack, as the base for the area recovery of release 2.0.
Release 2.0 aims at about 1,171,800 um2 on the floorplan's count, 278,671 um2
(19.2%) below release 1.3. The candidates found here reach about 77,000 um2
with every one taken, so the target is not within reach of register and
width trims (see Recovery below).

Every figure comes from the release 1.3 build of ``b1a5e62``: its flat
netlist after synthesis, floorplan report, placed database and routed
database before fill (which holds the same cells as the sign-off's layout),
and from a synthesis of the same RTL that kept the hierarchy (``make
synth-report``). ``make area-split AREA_BUILD=... AREA_HIER=...`` reruns the
whole record in about half a minute.

Floorplan count
---------------

The floorplan counts the flat netlist after synthesis with the LEF area of
every cell, and every flop as its scan twin ``sg13g2_sdfrbpq_1`` (16.80 x
3.78 um, 63.504 um2). ``checks/area_split.py`` parses the netlist and the
kit's LEFs itself and reproduces the floorplan report exactly:

.. code-block:: text

   area_split: 11905 flops, standard cells 1,450,471.3 um2 with flops as sg13g2_sdfrbpq_1 (63.504 um2), macros 1,355,989.4 um2
   area_split: unit table 1,450,471.3 um2 against the floorplan's 1,450,471.3 um2, PASS

A figure of 1,450,168 um2 has also been quoted for this release, 303.3 um2
(0.02%) less. No count of this netlist gives it. Flops at 63.5 instead of 63.504 um2 give
1,450,423.7, the Liberty's area of ``sg13g2_a22oi_1`` (10.8486 against the
LEF's 10.8864 um2, 12,124 cells) gives 1,450,013.0, and both together give
1,449,965.4. This record keeps the floorplan's own 1,450,471.3 um2. The
difference moves the target by less than 250 um2.

Split by unit and class
-----------------------

Registers go to their unit by the RTL path in their names, as in the power
split, and so do the clock gates and the other 206 cells that keep a path.
Every other cell goes to the unit whose register data pins and macro pins
its outputs reach through logic (70,547 cells), else to the unit of the
registers that drive it (2,132 cells). 136 cells reach and are driven by
several units (mostly the lanes' shared order state and the crossbar's
grants), and 8 buffers between a tie cell and the scan outputs reach no unit
(the scan stitching removes them). No cell reaches reset pins alone, since
synthesis leaves the reset's buffers to the layout.

Scan flops are counted at 63.504 um2. Clock gates are the 200
``sg13g2_slgcp_1``. The multiplexer class holds only the 13 ``sg13g2_mux2``
cells, because synthesis maps nearly every select into AND-OR cells
(``sg13g2_a22oi_1``, 12,124 cells), which stay with the other combinational
cells. The two tie cells go with the multiplexers in the table.

============  =====  ==========  ===========  ===========  ===========  ===========  ======
Unit          Cells  Scan flops  Clock gates  Mux and tie  Other comb.        Total   Share
============  =====  ==========  ===========  ===========  ===========  ===========  ======
transform      5510    50,803.2        370.1          0.0     44,017.3     95,190.7    6.6%
tiles          2803    62,360.9        185.1          0.0     16,837.6     79,383.6    5.5%
walker        11099    80,840.6        431.8         18.1     89,127.0    170,417.5   11.7%
lane 0        15998    86,746.5        771.1         74.4    139,382.2    226,974.2   15.6%
lane 1        16038    86,746.5        771.1         38.1    139,425.8    226,981.4   15.6%
lane 2        16139    86,746.5        771.1         72.6    141,247.4    228,837.6   15.8%
crossbar       1910    67,568.3        493.5          0.0      8,139.4     76,201.2    5.3%
bank 0         1255    27,433.7        215.9          0.0      7,665.8     35,315.5    2.4%
bank 1         1232    27,433.7        215.9          0.0      7,482.6     35,132.2    2.4%
bank 2         1237    27,433.7        215.9          0.0      7,562.4     35,212.1    2.4%
bank 3         1244    27,433.7        215.9          0.0      7,497.1     35,146.7    2.4%
readout        7219    54,168.9        555.2          0.0     60,869.5    115,593.6    8.0%
control        1932    41,087.1         30.8         18.1     11,191.2     52,327.3    3.6%
ring           1168    29,211.8        925.3         18.1      6,285.1     36,440.4    2.5%
shared          136         0.0          0.0         14.5      1,244.7      1,259.2    0.1%
unattributed      8         0.0          0.0          0.0         58.1         58.1    0.0%
total                 756,015.1      6,169.0        254.0    688,033.2  1,450,471.3  100.0%
============  =====  ==========  ===========  ===========  ===========  ===========  ======

Arithmetic by unit
------------------

The flat netlist has no module names for its logic, so the multipliers,
adders and reciprocal tables are measured in the synthesis that kept the
hierarchy. The split reads its netlist, checks each module's cells and
area against its own log's table, and sums each instance with what it holds,
in the floorplan's terms (LEF areas, flops at 63.504 um2, SRAMs left out).
A lane multiplier holds its final adder and prefix blocks, and a lane adder
its prefix blocks. That synthesis cannot optimise across module boundaries
and comes out 24,060.7 um2 (1.7%) larger than the flat one, so its figures
stand for the flat netlist to within a few per cent.

=========  ===========  ===========  =============  ===========  ==========  =========  ===========
Unit       Multipliers  Lane adders  Recip. tables  Clock gates  Scan flops       Rest        Total
=========  ===========  ===========  =============  ===========  ==========  =========  ===========
transform          0.0          0.0        2,366.0        370.1    50,803.2   42,567.6     96,107.0
tiles              0.0          0.0            0.0        185.1    62,360.9   25,610.3     88,156.3
walker             0.0          0.0            0.0        431.8    80,840.6   90,583.9    171,856.3
lane 0        65,354.7      7,321.1        2,385.9        771.1    86,746.5   67,599.1    230,178.4
lane 1        65,686.7      7,315.7        2,433.1        771.1    86,746.5   67,316.1    230,269.1
lane 2        66,033.3      7,326.6        2,371.4        771.1    86,746.5   68,009.2    231,258.0
crossbar           0.0          0.0            0.0        493.5    67,568.3   17,808.3     85,870.1
bank 0             0.0          0.0            0.0        215.9    27,433.7    5,503.1     33,152.7
bank 1             0.0          0.0            0.0        215.9    27,433.7    5,468.6     33,118.2
bank 2             0.0          0.0            0.0        215.9    27,433.7    5,445.0     33,094.7
bank 3             0.0          0.0            0.0        215.9    27,433.7    5,475.9     33,125.5
readout            0.0          0.0        2,367.8        555.2    54,168.9   58,684.9    115,776.9
control            0.0          0.0            0.0         30.8    41,087.1   10,686.8     51,804.7
ring               0.0          0.0            0.0        925.3    29,211.8    8,458.7     38,595.9
top                0.0          0.0            0.0          0.0         0.0    2,168.2      2,168.2
total        197,074.7     21,963.3       11,924.2      6,169.0   756,015.1  481,385.7  1,474,532.0
=========  ===========  ===========  =============  ===========  ==========  =========  ===========

The two multipliers of a lane (26 x 27 bits) take 65,700 um2, 29% of the
lane and 13.4% of the hierarchical count. The transform's 24 x 24
multiplier and the readout's two products are not modules of their own and
stay in the rest column.

Cells added after the floorplan
-------------------------------

``checks/area_cells.tcl`` lists every cell of each stage's database. The
split compares each stage with the one before it and the routed layout with
the floorplan, and fails unless the parts add up to the change of area.

.. code-block:: text

   stage         cells          area    added         um2  removed         um2  resized        um2      change
   place         99227   1,564,021.9    19470   145,665.5     5171    40,617.2     2825    8,502.3   113,550.6
   stitch       100126   1,587,402.2     5325    46,726.2     4426    29,765.2     2091    6,419.3    23,380.4
   cts          102218   1,649,434.8     6498   130,649.5     4406    44,015.5     7353  -24,601.4    62,032.5
   groute       103770   1,656,592.6     1552    11,550.5        0         0.0     1636   -4,392.7     7,157.8
   route        103771   1,656,598.0        1         5.4        0         0.0        0        0.0         5.4
   eco          103939   1,657,824.5      168     1,226.5        0         0.0        0        0.0     1,226.5

The routed layout holds 207,353.3 um2 more than the floorplan count. The
figure of about 207,700 um2 quoted for these cells is the same routed area
less 1,450,168 um2. By kind, from the names the stages give and from the
``scan_en`` nets:

==================================================  ======  ==========  ==========================================
Kind                                                Cells   um2         Why it is there
==================================================  ======  ==========  ==========================================
clock tree built by the tree builder                2,642   92,418.3    trees behind the 200 gates and on the
                                                                        logic head and ``ring_clk``
                                                                        (``flow/cts.tcl``), fanout 8 a cluster
timing buffers of placement (``rebuffer``)          13,551  91,503.8    timing-driven global placement buffers
                                                                        long and slow nets (``flow/place.tcl``)
restructured logic (``remap``)                      3,418   32,412.4    setup repair after the tree rebuilds
                                                                        logic cones (``flow/cts.tcl``)
slew, capacitance and fanout buffers                2,703   21,048.9    design repair after stitching, the tree
                                                                        and global routing
scan enable tree                                    2,758   20,016.5    ``scan_en`` to 11,905 flops and 200 gates,
                                                                        rebuilt after stitching
tie cells                                           1,248   9,057.5     one tie per SRAM pin tied to a constant
                                                                        (BIST inputs, ``A_DLY``), made by repair
hold buffers and delay cells                        259     2,391.4     hold at fast after the tree, on global
                                                                        routes and in the ECO
port buffers                                        157     2,278.9     ``sg13g2_buf_4`` at every port but the
                                                                        clocks (``flow/cts.tcl``)
clock trunk, heads, SRAM branches and delays        41      905.4       the hand-built trunk to the centre and
                                                                        the SRAMs' early branches
antenna diodes                                      1       5.4         ``flow/global_route.tcl``
netlist cells given another size                    1,596   2,768.8     repair, 3,706.8 up and 938.0 down
netlist cells removed                               7,767   -67,453.9   synthesis's buffers and logic replaced
                                                                        by the placement's and repair's own
total                                                       207,353.3
==================================================  ======  ==========  ==========================================

Fill cells (280,379, with one decap cell by the antenna diode) are
placement spacers and count in none of these figures. The added cells
depend on the netlist only through its nets and timing, so a smaller
netlist does not shrink them in proportion.

Register groups
---------------

``checks/register_slack.tcl`` times the placed database of the release on
ideal clocks and the placement's wires, and writes the worst setup slack at
the slow corner at each flop's data pin. It reads the layout in two ways:
with both corners as the stages after placement do (``flow/corners.tcl``,
the sign-off's view, worst 0.986 ns), and as placement itself does
(``flow/common.tcl``, slow corner alone with the tool's more pessimistic
aim, worst -1.288 ns, the figure that the placement stage reports). Seven
data pins have no path because they take a constant or come from the reset
(``operand_a0[25]`` of each lane, the transform's ``seed[15]``, the
readout's ``s1_r0[15]`` and both reset synchronisers' first stages).

A group is one RTL register, its bits together, and a generate array's
elements together (``[*]``). The width is the RTL declaration's (per element
for an array), and the flop count is what synthesis kept. 514 groups hold
the 11,905 flops. 11,229 flops sit behind a clock gate, so removing one saves
its 63.5 um2 and no enable logic until its whole group goes (one gate,
30.8 um2). The 543 flops with an enable of their own and no gate (255 of
them in control, the status, line timers and queue ages) save an AND-OR
select as well, about 10.9 um2 each.

The 25 largest groups, slack in ns (first the sign-off's view, then the
placement's):

=========  =========================  =====  ========  =====  ========  ======  ================
Unit       Register                   Width  Elements  Flops       um2   Slack  Slack, placement
=========  =========================  =====  ========  =====  ========  ======  ================
crossbar   ``bank[*].entry[*].word``     64        16   1024  65,028.1   4.204             3.040
ring       ``stage[*].value``            16        30    371  23,560.0  17.640            16.432
transform  ``matrix``                   288         1    288  18,289.2   8.612             8.320
control    ``live[*].value``             24        12    288  18,289.2   8.845             8.469
readout    ``bank[*].slot0``             52         4    208  13,208.8   6.961             5.517
readout    ``bank[*].slot1``             52         4    208  13,208.8   6.961             5.517
tiles      ``ymax0``                    192         1    192  12,192.8   3.507             1.904
tiles      ``ymax1``                    192         1    192  12,192.8   3.491             1.897
tiles      ``ymin0``                    192         1    192  12,192.8   3.721             1.776
tiles      ``ymin1``                    192         1    192  12,192.8   3.722             1.782
walker     ``quad_a``                   115         1    115   7,303.0   2.623             0.919
walker     ``quad_b``                   115         1    115   7,303.0   1.615             0.051
walker     ``quad_c``                   115         1    115   7,303.0   2.673             1.006
walker     ``quad_d``                   115         1    115   7,303.0   1.926             0.272
walker     ``queue0``                    86         1     85   5,397.8   2.454             0.939
walker     ``queue1``                    86         1     85   5,397.8   2.278             0.752
walker     ``queue2``                    86         1     85   5,397.8   2.936             1.440
walker     ``run_first``                 75         1     75   4,762.8   3.551             2.367
walker     ``run_last``                  75         1     75   4,762.8   3.761             2.561
lane 0     ``out_data``                  66         1     66   4,191.3   3.156             1.416
lane 1     ``out_data``                  66         1     66   4,191.3   3.121             1.328
lane 2     ``out_data``                  66         1     66   4,191.3   3.341             1.329
bank 0     ``access_data``               64         1     64   4,064.3   8.525             8.111
bank 0     ``buffer_data``               64         1     64   4,064.3   8.574             8.305
bank 0     ``capture``                   64         1     64   4,064.3   0.986             0.448
=========  =========================  =====  ========  =====  ========  ======  ================

Every group of 16 flops or more, the lanes and the banks each shown once:
their widths are the same, and the slack is the worst of the three lanes or
four banks. "Width from" names the document and section that fixes the width,
or says that the implementation chose it. "Narrower" says whether a
narrower register could hold every value that reaches an output. The
specification here is the Mealworm-WAE specification; Interface is the
interface specification.

=========  =========================  =======  =====  ======  ==============================================================================================  =====================================
Unit       Register                   Width    Flops   Slack  Width from                                                                                      Narrower
=========  =========================  =======  =====  ======  ==============================================================================================  =====================================
transform  ``matrix``                 288        288   8.612  Interface, Registers: 12 coefficients of 24 bits                                                no
transform  ``acc``                    48          48   1.336  specification, Vertex transform: sum of three 24 x 21 products                                  no
transform  ``product``                48          48   2.049  specification, Vertex transform and tiles: one 24 x 24 multiplier                               no
transform  ``op_a``                   24          24   3.969  specification, Vertex transform and tiles: multiplier operand                                   no
transform  ``op_b``                   24          24   2.595  specification, Vertex transform and tiles: multiplier operand                                   no
transform  ``vx``                     24          24   4.350  derived: x is 21 bits (Interface, Vertex stream)                                                21 bits, unless it holds other values
transform  ``vy``                     24          24   4.990  derived: y is 21 bits                                                                           as vx
transform  ``vz``                     24          24   4.198  derived: z is 21 bits                                                                           as vx
transform  ``x_sum``                  24          24   6.522  specification, Vertex transform: X saturates to 24 bits                                         no
transform  ``y_sum``                  24          24   6.522  specification, Vertex transform: Y saturates to 24 bits                                         no
transform  ``aq``                     23          23   3.795  specification, Vertex transform: AQ below 2^23                                                  no
transform  ``row_max``                20          20   5.204  specification, Vertex transform and tiles: greatest SY, 20 bits                                 12, as the tile keeps; cannot tell
transform  ``row_min``                20          20   4.231  as row_max                                                                                      as row_max
transform  ``sx``                     20          20   2.986  specification, Vertex transform: SX, 20 bits                                                    no
transform  ``sy``                     20          20   2.985  specification, Vertex transform: SY, 20 bits                                                    no
transform  ``w``                      19          19   6.895  specification, Vertex transform: W below 2^19                                                   no
transform  ``du``                     16          16   8.652  Interface, Registers: DU; a copy of the back tile's                                             a copy; cannot tell whether it can go
transform  ``dv``                     16          16   8.661  as du                                                                                           a copy; cannot tell whether it can go
transform  ``mant``                   16          16   6.548  specification, Reciprocal: m, 16 bits                                                           no
transform  ``seed``                   16          16   5.252  specification, Reciprocal: r0, 16 bits                                                          15: bit 15 is always 1
tiles      ``ymax0``                  192        192   3.507  specification, Vertex transform and tiles: row ranges; 16 rows of 12 bits (whole pixels of SY)  cannot tell
tiles      ``ymax1``                  192        192   3.491  as ymax0                                                                                        cannot tell
tiles      ``ymin0``                  192        192   3.721  as ymax0                                                                                        cannot tell
tiles      ``ymin1``                  192        192   3.722  as ymax0                                                                                        cannot tell
tiles      ``capture0``               64          63   2.258  specification, Vertex transform: tile word (bit 23 is 0)                                        no
tiles      ``capture1``               64          63   2.147  as capture0                                                                                     no
tiles      ``du0``                    16          16   8.666  Interface, Registers: DU of each tile                                                           no
tiles      ``du1``                    16          16   8.666  as du0                                                                                          no
tiles      ``dv0``                    16          16   8.630  as du0                                                                                          no
tiles      ``dv1``                    16          16   8.630  as du0                                                                                          no
walker     ``quad_a``                 115        115   2.623  specification, Walker to lanes: a vertex, 114 bits, and a flag                                  no
walker     ``quad_b``                 115        115   1.615  as quad_a                                                                                       no
walker     ``quad_c``                 115        115   2.673  as quad_a                                                                                       no
walker     ``quad_d``                 115        115   1.926  as quad_a                                                                                       no
walker     ``queue0``                 86          85   2.454  derived: a waiting triangle                                                                     cannot tell
walker     ``queue1``                 86          85   2.278  as queue0                                                                                       cannot tell
walker     ``queue2``                 86          85   2.936  as queue0                                                                                       cannot tell
walker     ``run_first``              75          75   3.551  specification, Walker: first crossing column, 15 row pairs of 5 bits                            no
walker     ``run_last``               75          75   3.761  as run_first                                                                                    no
walker     ``row_low``                32          32   4.579  derived                                                                                         cannot tell
walker     ``operand_aq``             23          23   2.297  specification, Attributes: AQ                                                                   no
walker     ``flight1_meta``           22          22   7.623  derived                                                                                         cannot tell
walker     ``flight2_meta``           22          22   8.664  derived                                                                                         cannot tell
walker     ``search_ys``              21          21   3.626  specification, Walker to lanes: YS, 21 bits                                                     no
walker     ``ys``                     21          21   7.711  as search_ys                                                                                    no
walker     ``operand_sx``             20          20   3.107  specification, Vertex transform: SX                                                             no
walker     ``operand_sy``             20          20   2.880  specification, Vertex transform: SY                                                             no
walker     ``du``                     16          16   5.795  Interface, Registers: DU; a copy of the front tile's                                            a copy; cannot tell whether it can go
walker     ``dv``                     16          16   6.558  as du                                                                                           a copy; cannot tell whether it can go
walker     ``operand_u``              16          16   2.575  specification, Attributes: U, 16 bits                                                           no
lanes      ``out_data``               66          66   3.121  specification, Lanes to crossbar: 66-bit fragment                                               no
lanes      ``vertex_y[*]``            20 x 3      60   5.764  specification, Vertex transform: SY                                                             no
lanes      ``gradient_hold``          44          44   1.901  derived: setup product                                                                          cannot tell
lanes      ``product_hold``           44          44   1.605  derived: setup product                                                                          cannot tell
lanes      ``acc_q``                  40          40   1.734  specification, Span setup: ACC = S << 12, G to 2^39                                             about 36 (q below 2^23)
lanes      ``acc_u``                  40          40   1.969  as acc_q                                                                                        about 39
lanes      ``acc_v``                  40          40   1.829  as acc_q                                                                                        about 38
lanes      ``gradient_q``             40          40   2.220  specification, Span setup: G saturates at 2^39                                                  about 36
lanes      ``gradient_u``             40          40   2.220  as gradient_q                                                                                   about 39
lanes      ``ready_gradient_q``       40          40   8.566  as gradient_q                                                                                   about 36
lanes      ``ready_gradient_u``       40          40   8.629  as gradient_q                                                                                   about 39
lanes      ``ready_gradient_v``       40          40   2.220  as gradient_q                                                                                   about 38
lanes      ``step_q``                 40          40   8.611  as gradient_q                                                                                   about 36
lanes      ``step_u``                 40          40   8.641  as gradient_q                                                                                   about 39
lanes      ``step_v``                 40          40   8.655  as gradient_q                                                                                   about 38
lanes      ``operand_b0``             27          27   1.573  derived: multiplier operand, T or a difference                                                  no
lanes      ``operand_b1``             27          27   1.645  as operand_b0                                                                                   no
lanes      ``operand_a0``             26          26   1.635  as operand_b0                                                                                   25: bit 25 is constant
lanes      ``operand_a1``             26          26   1.540  as operand_b0                                                                                   no
lanes      ``operand_c0``             27          26   4.630  as operand_b0                                                                                   no
lanes      ``operand_c1``             27          26   4.817  as operand_b0                                                                                   no
lanes      ``ready_u``                26          26   1.887  specification, Attributes: AU                                                                   no
lanes      ``vertex0_u``              26          26   1.675  specification, Attributes: AU                                                                   no
lanes      ``vertex1_u``              26          26   1.527  as vertex0_u                                                                                    no
lanes      ``vertex2_u``              26          26   5.493  as vertex0_u                                                                                    no
lanes      ``ready_v``                25          25   7.949  specification, Attributes: AV                                                                   no
lanes      ``vertex0_v``              25          25   1.672  specification, Attributes: AV                                                                   no
lanes      ``vertex1_v``              25          25   1.523  as vertex0_v                                                                                    no
lanes      ``vertex2_v``              25          25   1.525  as vertex0_v                                                                                    no
lanes      ``ready_q``                23          23   7.738  specification, Attributes: AQ                                                                   no
lanes      ``vertex0_q``              23          23   1.672  specification, Attributes: AQ                                                                   no
lanes      ``vertex1_q``              23          23   1.510  as vertex0_q                                                                                    no
lanes      ``vertex2_q``              23          23   1.688  as vertex0_q                                                                                    no
lanes      ``height_a``               20          20   1.510  specification, Span setup: yb - ya                                                              no
lanes      ``height_b``               20          20   1.557  as height_a                                                                                     no
lanes      ``vertex0_x``              20          20   1.676  specification, Vertex transform: SX                                                             no
lanes      ``vertex1_x``              20          20   1.554  as vertex0_x                                                                                    no
lanes      ``vertex2_x``              20          20   6.129  as vertex0_x                                                                                    no
lanes      ``step``                   16          16   3.658  derived: one-hot setup step                                                                     4 as a count
crossbar   ``bank[*].entry[*].word``  64 x 16   1024   4.204  specification, Crossbar: 4 entries of word address and 55-bit record                            no
banks      ``access_data``            64          64   8.517  specification, Resolve bank: word address and record                                            no
banks      ``buffer_data``            64          64   8.574  as access_data                                                                                  no
banks      ``capture``                64          64   0.986  specification, Resolve bank: SRAM word                                                          no
banks      ``compare_data``           64          64   8.540  as access_data                                                                                  no
banks      ``issue_data``             64          64   5.497  as access_data                                                                                  no
banks      ``result_data``            64          64   8.410  as access_data                                                                                  no
banks      ``last_key``               19          19   6.162  specification, Stepping and the record: depth key, 19 bits                                      no
readout    ``bank[*].slot0``          52 x 4     208   6.961  derived: record less tag and e, two a bank                                                      no
readout    ``bank[*].slot1``          52 x 4     208   6.961  as slot0                                                                                        no
readout    ``bank[*].request_left``   10 x 4      40   4.162  derived                                                                                         cannot tell
readout    ``s1_pass``                37          37   4.679  derived: covered, back, uq, vq                                                                  no
readout    ``s2_pass``                37          37   8.650  as s1_pass                                                                                      no
readout    ``s3_pass``                37          37   8.634  as s1_pass                                                                                      no
readout    ``bank[*].request_index``  9 x 4       36   3.911  derived: word address                                                                           no
readout    ``out_word``               33          33   3.328  Interface, Address stream: 33 bits                                                              no
readout    ``s4_word``                33          33   1.756  as out_word                                                                                     no
readout    ``skid_word``              33          33   3.309  as out_word                                                                                     no
readout    ``s2_d``                   24          24   2.219  specification, Reciprocal: d below 2^23, signed                                                 no
readout    ``s1_r0``                  16          16   2.510  specification, Reciprocal: r0, 16 bits                                                          15: bit 15 is always 1
readout    ``s2_r0``                  16          16   8.341  as s1_r0                                                                                        15
control    ``live[*].value``          24 x 12    288   8.845  Interface, Registers and Commit: live matrix                                                    no
control    ``status_word``            48          48   6.670  Interface, Registers: STATUS, LINE_MAX, LINE_LAST                                               no
control    ``ys_sum``                 27          27   3.172  specification, Triangles and walk order: Y0 + L * DY                                            no
control    ``ys_line``                21          21   4.220  specification: YS, 21 bits                                                                      no
control    ``drain_end``              16          16   4.634  derived: line time count                                                                        no
control    ``du``                     16          16   8.848  Interface, Registers: DU                                                                        no
control    ``dv``                     16          16   8.836  Interface, Registers: DV                                                                        no
control    ``dy``                     16          16   8.843  Interface, Registers: DY                                                                        no
control    ``line_last``              16          16   4.405  Interface, Registers: LINE_LAST                                                                 no
control    ``line_max``               16          16   2.699  Interface, Registers: LINE_MAX                                                                  no
control    ``line_timer``             16          16   4.974  Interface, Line time: 16-bit saturating time                                                    no
control    ``queue_age0``             16          16   3.933  Interface, Line time: held line counts from its strobe                                          no
control    ``queue_age1``             16          16   4.704  as queue_age0                                                                                   no
control    ``y0``                     16          16   8.919  Interface, Registers: Y0                                                                        no
ring       ``stage[*].value``         16 x 30    371  17.640  Interface, Registers: every staging bit (371)                                                   no
ring       ``status_copy``            48          48  37.602  Interface, Registers: status copied in the background                                           no
ring       ``out_data``               16          16  17.651  Interface, Register ring: 16-bit word                                                           no
=========  =========================  =======  =====  ======  ==============================================================================================  =====================================

The widths marked "about" follow from the specification's bounds. 1/w is
below 2^23 and a span of a pixel or more steps by at most its whole
difference, so the stepped values never need the 40 bits that the
saturation of G allows. The saturation takes effect only on spans narrower
than a pixel, whose one fragment comes before the first step. Each such
narrowing needs a proof against release 1.3's RTL by the equivalence
checker.

Recovery
--------

The candidates, largest first. A flop counts 63.504 um2, and a gated one
nothing more. Logic figures are estimates from the unit tables above.

====  ==========================================  ============  ================================================
Rank  Change                                      um2           Arithmetic and what it needs
====  ==========================================  ============  ================================================
1     crossbar queues of 2 entries, not 4         about 36,500  512 flops x 63.504 = 32,514, and about half of
                                                                the crossbar's 8,139 um2 of select logic. The
                                                                specification (Crossbar) fixes 4 entries, and
                                                                the line time with shorter queues is not known.
2     register policy free in synthesis           13,700.6      measured: the flat synthesis with the policy
                                                                free holds 81 flops fewer and counts
                                                                1,436,770.7 um2. Sign-off's RTL check must be
                                                                told of the dropped registers.
3     one readout slot a bank, not two            13,208.8      208 flops x 63.504. The drain's two records ahead
                                                                (design review R1) would go, and the line time
                                                                is not known.
4     narrower stepping and gradient registers    about 6,500   about 23 flops a lane (q 4 bits in acc, step,
                                                                gradient, span register; v 2; u 1), 69 x 63.504
                                                                = 4,382, and their adder bits.
5     the mesh's DU and DV copies in transform    about 4,100   64 flops x 63.504, if the tiles can take them
      and walker                                                at the first vertex and the walker read the
                                                                front tile's. Not checked in the RTL.
6     ``row_min``, ``row_max`` and ``vx`` to      about 1,600   25 flops x 63.504, not checked in the RTL.
      ``vz`` at the widths the tile and the
      interface use
7     one-hot lane ``step`` as a 4-bit count      about 1,300   12 flops a lane x 3 x 63.504 = 2,286, less the
                                                                decoder.
8     constant bits (``seed[15]``, ``s1_r0[15]``  about 450     7 flops x 63.5, and a part of rank 2.
      and ``s2_r0[15]``, ``operand_a0[25]``)
====  ==========================================  ============  ================================================

Together (rank 8 inside rank 2) they give about 77,000 um2, 5.3% of the
floorplan count, against the 278,671 um2 that the target needs. The rest
lies in logic that the register groups do not show: the lanes' other
combinational logic (about 67,600 um2 a lane besides the multipliers,
adders and tables), the multipliers (197,000 um2), the walker's logic
(89,100 um2) and the readout's (60,900 um2). Only a change of their
structure, tried in synthesis, can tell what those give. The three copies
of the matrix (ring staging 371 flops, live set 288, transform 288) follow
from the interface specification's commit rule: a mesh in progress keeps
its matrix while the live set changes at the field action, and staging
writes are taken again once the commit is acknowledged. The lane count is
already the smallest that the requirements accept.

What was not done
-----------------

* No RTL was changed and no candidate was synthesized, so every figure in
  the recovery table except rank 2 is an estimate.
* The multiplexer class of the flat netlist holds only true multiplexer
  cells. The select logic folded into AND-OR cells cannot be told apart.
* The arithmetic classes come from another synthesis of the same RTL,
  1.7% larger than the flat one.
* The "Narrower" column rests on the specification's bounds and a reading of
  the RTL declarations. None of the narrowings was proved.
* The register slack is the placed database's, on ideal clocks, before the
  tree and the repairs. It does not show the routed slack of a group.
