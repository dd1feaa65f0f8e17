Stepping D0: where the time goes at 833 ps
==========================================

Before any of D0's RTL was changed, every setup path of C1 that misses D0's clock was counted by family. ``make d0-paths`` runs an OpenSTA session (``scripts/path_families.tcl``) on C1's hand-off netlist (``build/handoff/C1/ffa_engine.v``) with C1's sign-off parasitics at SS and D0's functional constraints (C0's at 833 ps, with the 5% OCV derates, 28 ps setup uncertainty and the port budgets in picoseconds), and takes the worst path to each endpoint that misses. ``scripts/path_families.py`` groups the endpoints by family, the bus of the start register or port to the bus of the end register, with bit indices and macro numbers taken out. Depth counts the cells of the family's worst path, buffers among them; wire is the net delay between the cells of that path, most of the wire's effect being in the drivers' delays. The figures are from the run with the scripts of commit 4226f51, on the hand-off of C1 as released in 1.2.

The same session with C0's constraints at 943 ps finds no failing endpoint, and its worst port slack on ``m_axis_tready`` (+132.6 ps) agrees with C1's sign-off report (+130.9 ps). A truncated input line and a port file that the session did not close each stop ``path_families.py`` with an error.

Register paths
--------------

1,270 endpoints miss 833 ps, in 27 families, the worst by 77.5 ps::

    =========================================  ==============================================  =========  ========  =====  =======  =======  ======================
    start                                      end                                             endpoints  worst_ps  depth  buffers  wire_ps  slowest cells
    =========================================  ==============================================  =========  ========  =====  =======  =======  ======================
    u_rot.top[*]                               u_perm.wr_data[*]                               67         -77.5     36     18       2.9      FAx1 AO332x1 BUFx2
    u_score.window[*]                          u_score.width[*].box[*]                         182        -76.8     35     18       4.6      FAx1 MAJx2 BUFx2
    u_score.width[*].box[*]                    u_score.width[*].box[*]                         162        -76.1     33     13       4.4      MAJx2 FAx1 AO21x1
    u_score.width[*].box[*]                    u_score.width[*].u_peak.level[*].value[*]       332        -75.1     36     12       4.9      MAJx2 AO32x1 AO331x1
    u_score.partial[*]                         u_score.half[*]                                 6          -73.2     36     15       3.8      OA331x1 OA222x2 FAx1
    u_rot.bottom_even[*]                       u_perm.wr_data[*]                               16         -70.8     36     19       3.8      FAx1 AO221x1 AO32x1
    u_score.excess[*]                          u_score.partial[*]                              28         -69.4     35     16       3.6      OR3x1 OR2x2 OA211x2
    u_rot.bottom_odd[*]                        u_perm.wr_data[*]                               25         -68.4     36     18       3.8      AO332x1 FAx1 BUFx2
    u_score.window[*]                          u_score.width[*].u_peak.level[*].value[*]       175        -67.2     25     6        7.7      MAJx2 AO32x1 OA332x1
    u_norm.tag[*][*]                           u_norm.blk_sum[*]                               4          -66.0     33     12       4.4      AO332x1 AO331x1 MAJx2
    u_score.width[*].u_peak.level[*].value[*]  u_score.width[*].u_peak.level[*].node.index[*]  20         -61.1     25     6        4.3      AO32x1 OA332x1 OA331x1
    u_score.half[*]                            u_score.product[*]                              3          -56.4     31     14       4.7      OA332x1 AO32x1 FAx1
    u_norm.gain_1[*]                           u_norm.product_high[*][*]                       30         -54.4     31     19       14.4     FAx1 OA222x2 AO21x1
    u_score.window[*]                          u_score.width[*].u_peak.level[*].node.index[*]  6          -51.0     23     7        6.9      AO32x1 MAJx2 OA332x1
    u_score.width[*].u_peak.level[*].value[*]  u_score.width[*].u_peak.level[*].value[*]       130        -50.7     27     9        9.6      AO32x1 OA332x1 AO32x2
    u_norm.ld_data[*]                          u_norm.quad_sum[*][*]                           8          -49.5     33     20       6.6      FAx1 BUFx2 BUFx3
    u_norm.quad_sum[*][*]                      u_norm.beat_sum[*]                              3          -48.1     32     17       4.5      FAx1 BUFx3 OA21x2
    s_axis_tvalid                              u_in.tail_data[*]                               20         -47.7     11     8        10.0     BUFx5 OR3x1 AO32x1
    u_norm.gain_1[*]                           u_norm.product_low[*][*]                        23         -44.1     32     18       8.2      FAx1 OA222x2 AND5x1
    u_score.take_offset[*]                     u_score.excess[*]                               3          -41.0     36     19       3.3      OA332x1 OA331x1
    u_score.width[*].box[*]                    u_score.width[*].u_peak.level[*].node.index[*]  15         -40.5     23     3        4.0      MAJx2 AO331x1 AO32x1
    u_in.head_user                             u_ctrl.drop_count[*]                            1          -22.5     16     5        12.0     OR4x2 OR2x4 OR3x1
    u_norm.difference[*][*]                    u_norm.product_low[*][*]                        2          -22.0     25     12       2.7      OA332x1 AND5x1 FAx1
    u_norm.product_low[*][*]                   u_norm.product[*][*]                            5          -15.9     34     21       2.6      FAx1 XNOR2x1 BUFx2
    u_norm.tag[*][*]                           u_perm.wr_data[*]                               1          -14.9     21     16       25.1     AO221x1 AO32x1 BUFx3
    s_axis_tvalid                              u_in.head_data[*]                               1          -6.3      13     9        18.7     AO331x1 BUFx4 BUFx3
    u_ctrl.perm_swap                           u_perm.wr_data[*]                               2          -5.9      24     21       37.2     OR2x6 BUFx3 BUFx6f
    =========================================  ==============================================  =========  ========  =====  =======  =======  ======================

The families fall into four groups, each fixed in D0's RTL:

========================  ===========================================================  ==========================
Group                     Families                                                     Fix in D0
========================  ===========================================================  ==========================
butterfly                 ``u_rot.top``, ``bottom_even`` and ``bottom_odd`` to          register after the adders
                          ``u_perm.wr_data`` (-77.5 ps, 108 endpoints): a 16-bit        and a parallel-prefix
                          ripple of full adders, then the permutation's select         carry, drain grown
scorer                    twelve families inside ``u_score`` (-76.8 ps, 1,062          one addition a register
                          endpoints): two boxcar additions a stage, the compare        stage, end-of-row chain
                          tree, and the end-of-row chain of excess, partial, half      one operation a stage
                          and product
normalizer                seven families inside ``u_norm`` (-66.0 ps, 75 endpoints):   not named by the plan;
                          the gain multiplication, the beat and block sums             fixed the same way
control and loader        ``u_in.head_user`` to ``u_ctrl.drop_count`` (-22.5 ps),      not named by the plan;
                          ``u_norm.tag`` to ``u_perm.wr_data`` (-14.9 ps) and          fixed in the RTL
                          ``u_ctrl.perm_swap`` to ``u_perm.wr_data`` (-5.9 ps)
sample interface          ``s_axis_tvalid`` to ``u_in.tail_data`` and ``head_data``    skid enables not decoded
                          (-47.7 ps, 21 endpoints), a port path                        from tvalid in depth
========================  ===========================================================  ==========================

Port paths
----------

The worst path through each port against its budget, the register inside the block named by its bus::

    ===============  =========  =========  ====  =======  ========  ======================
    port             direction  budget_ps  pins  failing  worst_ps  register
    ===============  =========  =========  ====  =======  ========  ======================
    m_axis_tdata[*]  output     425        64    0        19.5      u_out.m_axis_tdata[*]
    m_axis_tlast     output     425        1     0        42.5      u_out.m_axis_tlast
    m_axis_tready    input      425        1     0        22.6      u_out.m_axis_tdata[*]
    m_axis_tuser     output     425        1     0        59.6      u_out.m_axis_tuser
    m_axis_tvalid    output     425        1     0        11.8      u_rst_sync.asserted[*]
    s_axis_tdata[*]  input      380        128   0        123.2     u_in.head_data[*]
    s_axis_tlast     input      380        1     0        184.0     u_in.head_last
    s_axis_tready    output     380        1     0        99.4      u_rst_sync.asserted[*]
    s_axis_tuser     input      380        1     0        153.1     u_in.head_user
    s_axis_tvalid    input      380        1     1        -47.7     u_in.tail_data[*]
    ===============  =========  =========  ====  =======  ========  ======================

Only ``s_axis_tvalid`` fails on C1's netlist, by 47.7 ps, into the enables of the input skid buffer's second entry (11 cells deep). The candidate interface passes by 11.8 to 22.6 ps: ``m_axis_tvalid`` is the tvalid register gated by the internal reset decode, and ``m_axis_tready`` steers the enables of the output registers. A new layout does not keep margins of that size, so the interface fixes of the plan are made in D0's RTL as well: every ``m_axis_`` output and ``s_axis_tready`` from a register with no logic after it, the reset taken at the register's input one cycle ahead, and the skid buffers' enables not decoded from tvalid in depth.

D0 beside C1
------------

``make d0-families`` reads D0's routed design at its RTL freeze (``build/ffa_engine_d0``, commit 634ec59; ``final.spef`` is OpenROAD's extraction, sign-off's parasitics line for line) under D0's constraints at 833 ps, and C1's hand-off under C0's constraints at 943 ps, with the same scripts: every setup endpoint within 80 ps of the clock at SS and every hold endpoint within 12 ps at FF, by family. Setup, D0::

    =========================================  ==============================================  =========  ========  =====  =======  =======  ======================
    start                                      end                                             endpoints  worst_ps  depth  buffers  wire_ps  slowest cells
    =========================================  ==============================================  =========  ========  =====  =======  =======  ======================
    u_score.width[*].u_peak.level[*].value[*]  u_score.width[*].u_peak.level[*].node.index[*]  15         42.7      22     6        6.5      AO32x1 OA332x1 AO221x1
    u_score.width[*].box[*]                    u_score.width[*].box[*]                         118        45.4      20     4        12.2     AO32x1 XOR2x2 XOR2x1
    u_score.width[*].u_peak.level[*].value[*]  u_score.width[*].u_peak.level[*].value[*]       87         50.2      22     6        9.8      AO32x1 OA332x1 AO221x1
    u_score.width[*].box[*]                    u_score.width[*].u_peak.level[*].value[*]       140        51.9      21     7        10.9     AO32x1 OA211x2 OA332x1
    u_score.window[*]                          u_score.width[*].box[*]                         120        52.2      20     5        8.2      AO32x1 XOR2x2 XNOR2x2
    u_score.window[*]                          u_score.width[*].u_peak.level[*].value[*]       33         53.4      17     4        10.1     AO32x1 OA332x1 OA211x2
    u_score.width[*].box[*]                    u_score.width[*].u_peak.level[*].node.index[*]  4          66.6      21     6        10.5     AO32x1 OA332x1 AO22x1
    m_axis_tready                              u_out.packet_favoured                           1          69.8      12     8        28.4     OA21x2 BUFx3
    scan_lockup_9_3                            u_score.off_sn[*]                               1          73.8      7      7        17.2     BUFx5 BUFx4f BUFx6f
    u_score.window[*]                          u_score.width[*].u_peak.level[*].node.index[*]  1          77.5      19     7        10.8     AO32x1 OA332x1 AO221x1
    scan_lockup_1_0                            u_cand.entry[*].sn[*]                           1          77.8      6      6        18.5     BUFx4 BUFx5 BUFx3
    m_axis_tready                              u_out.m_axis_tdata[*]                           3          78.6      12     10       31.7     BUFx6f AND2x4 AO32x1
    =========================================  ==============================================  =========  ========  =====  =======  =======  ======================

Setup, C1 at 943 ps::

    =========================================  ==============================================  =========  ========  =====  =======  =======  ======================
    start                                      end                                             endpoints  worst_ps  depth  buffers  wire_ps  slowest cells
    =========================================  ==============================================  =========  ========  =====  =======  =======  ======================
    u_rot.top[*]                               u_perm.wr_data[*]                               45         32.5      36     18       2.9      AO332x1 BUFx2 FAx1
    u_score.window[*]                          u_score.width[*].box[*]                         123        33.2      35     18       4.6      FAx1 MAJx2 BUFx2
    u_score.width[*].box[*]                    u_score.width[*].box[*]                         108        33.9      33     13       4.4      MAJx2 FAx1 AO21x1
    u_score.width[*].box[*]                    u_score.width[*].u_peak.level[*].value[*]       233        34.9      36     12       4.9      MAJx2 AO32x1 AO331x1
    u_score.partial[*]                         u_score.half[*]                                 4          36.8      36     15       3.8      OA331x1 OA222x2 MAJx2
    u_rot.bottom_even[*]                       u_perm.wr_data[*]                               9          39.2      36     19       3.8      AO221x1 FAx1 AO32x1
    u_score.excess[*]                          u_score.partial[*]                              12         40.6      35     16       3.6      OR3x1 OA211x2 OR2x2
    u_rot.bottom_odd[*]                        u_perm.wr_data[*]                               14         41.6      36     18       3.8      AO332x1 BUFx2 FAx1
    u_score.window[*]                          u_score.width[*].u_peak.level[*].value[*]       34         42.8      25     6        7.7      MAJx2 AO32x1 AO331x1
    u_norm.tag[*][*]                           u_norm.blk_sum[*]                               4          44.0      33     12       4.4      AO332x1 AO331x1 MAJx2
    u_score.width[*].u_peak.level[*].value[*]  u_score.width[*].u_peak.level[*].node.index[*]  3          48.9      25     6        4.3      OA331x1 AO32x1 OA332x1
    u_score.half[*]                            u_score.product[*]                              2          53.6      31     14       4.7      OA332x1 AO32x1 FAx1
    u_norm.gain_1[*]                           u_norm.product_high[*][*]                       12         55.6      31     19       14.4     FAx1 OA222x2 BUFx2
    u_score.window[*]                          u_score.width[*].u_peak.level[*].node.index[*]  1          59.0      23     7        6.9      AO32x1 AO331x1
    u_score.width[*].u_peak.level[*].value[*]  u_score.width[*].u_peak.level[*].value[*]       17         59.3      27     9        9.6      AO32x1 OA331x1 AO32x2
    u_norm.ld_data[*]                          u_norm.quad_sum[*][*]                           2          60.5      33     20       6.6      FAx1
    u_norm.quad_sum[*][*]                      u_norm.beat_sum[*]                              3          61.9      32     17       4.5      FAx1 BUFx3 OA21x2
    s_axis_tvalid                              u_in.tail_data[*]                               9          62.3      11     8        10.0     BUFx5 OR3x1 AO32x1
    u_norm.gain_1[*]                           u_norm.product_low[*][*]                        3          65.9      32     18       8.2      OA332x1 FAx1 OR5x1
    u_score.take_offset[*]                     u_score.excess[*]                               1          69.0      36     19       3.3      OA332x1 OA331x1
    u_score.width[*].box[*]                    u_score.width[*].u_peak.level[*].node.index[*]  3          69.5      23     3        4.0      MAJx2 AO32x2 OA22x2
    =========================================  ==============================================  =========  ========  =====  =======  =======  ======================

Every family of D0 within 80 ps of its clock lies in the scorer's boxcar sums and compare tree, apart from two paths of m_axis_tready (+69.8 ps into ``u_out.packet_favoured``, +78.6 ps into the output registers) and two scan paths through lockup latches. The butterfly, the normalizer and the end-of-row chain, which make up nine of C1's 21 families, are more than 80 ps from D0's clock. The port paths of D0 at 833 ps against those of C1 at 943 ps::

    =========================================  ==============================================  =========  ========  =====  =======  =======  ======================
    start                                      end                                             endpoints  worst_ps  depth  buffers  wire_ps  slowest cells
    =========================================  ==============================================  =========  ========  =====  =======  =======  ======================
    u_score.width[*].u_peak.level[*].value[*]  u_score.width[*].u_peak.level[*].node.index[*]  15         42.7      22     6        6.5      AO32x1 OA332x1 AO221x1
    u_score.width[*].box[*]                    u_score.width[*].box[*]                         118        45.4      20     4        12.2     AO32x1 XOR2x2 XOR2x1
    u_score.width[*].u_peak.level[*].value[*]  u_score.width[*].u_peak.level[*].value[*]       87         50.2      22     6        9.8      AO32x1 OA332x1 AO221x1
    u_score.width[*].box[*]                    u_score.width[*].u_peak.level[*].value[*]       140        51.9      21     7        10.9     AO32x1 OA211x2 OA332x1
    u_score.window[*]                          u_score.width[*].box[*]                         120        52.2      20     5        8.2      AO32x1 XOR2x2 XNOR2x2
    u_score.window[*]                          u_score.width[*].u_peak.level[*].value[*]       33         53.4      17     4        10.1     AO32x1 OA332x1 OA211x2
    u_score.width[*].box[*]                    u_score.width[*].u_peak.level[*].node.index[*]  4          66.6      21     6        10.5     AO32x1 OA332x1 AO22x1
    m_axis_tready                              u_out.packet_favoured                           1          69.8      12     8        28.4     OA21x2 BUFx3
    scan_lockup_9_3                            u_score.off_sn[*]                               1          73.8      7      7        17.2     BUFx5 BUFx4f BUFx6f
    u_score.window[*]                          u_score.width[*].u_peak.level[*].node.index[*]  1          77.5      19     7        10.8     AO32x1 OA332x1 AO221x1
    scan_lockup_1_0                            u_cand.entry[*].sn[*]                           1          77.8      6      6        18.5     BUFx4 BUFx5 BUFx3
    m_axis_tready                              u_out.m_axis_tdata[*]                           3          78.6      12     10       31.7     BUFx6f AND2x4 AO32x1
    =========================================  ==============================================  =========  ========  =====  =======  =======  ======================
    
    ===============  =========  =========  ====  =======  ========  =====================
    port             direction  budget_ps  pins  failing  worst_ps  register
    ===============  =========  =========  ====  =======  ========  =====================
    m_axis_tdata[*]  output     425        64    0        95.9      u_out.m_axis_tdata[*]
    m_axis_tlast     output     425        1     0        109.0     u_out.m_axis_tlast
    m_axis_tready    input      425        1     0        69.8      u_out.packet_favoured
    m_axis_tuser     output     425        1     0        108.7     u_out.m_axis_tuser
    m_axis_tvalid    output     425        1     0        99.6      u_out.out_valid
    s_axis_tdata[*]  input      380        128   0        125.5     u_in.head_data[*]
    s_axis_tlast     input      380        1     0        124.1     u_in.head_last
    s_axis_tready    output     380        1     0        154.8     u_in.ready
    s_axis_tuser     input      380        1     0        144.7     u_in.head_user
    s_axis_tvalid    input      380        1     0        169.7     u_in.ready
    ===============  =========  =========  ====  =======  ========  =====================

Hold at FF, the first ten families of each (D0: 263 endpoints in 48 families; C1: 348 in 68)::

    =========================================  ==============================================  =========  ========  =====  =======  =======  =============
    start                                      end                                             endpoints  worst_ps  depth  buffers  wire_ps  slowest cells
    =========================================  ==============================================  =========  ========  =====  =======  =======  =============
    u_score.width[*].box[*]                    u_score.width[*].box[*]                         125        5.4       0      0        0.2
    u_score.window[*]                          u_score.window[*]                               35         6.7       0      0        0.2
    u_score.width[*].u_peak.level[*].value[*]  u_score.width[*].u_peak.level[*].value[*]       23         6.9       0      0        0.1
    u_rst_sync.started                         u_ctrl.cand_tail[*]                             1          7.3       0      0        0.2
    u_score.width[*].box[*]                    u_score.in_data[*]                              1          7.4       0      0        0.1
    u_score.width[*].box[*]                    u_score.width[*].u_peak.level[*].value[*]       6          7.5       0      0        0.1
    u_ctrl.sel_buffer[*]                       u_ctrl.sel_bank[*]                              1          7.7       0      0        0.3
    u_score.off_sn[*]                          u_score.off_sn[*]                               2          8.0       0      0        0.0
    u_score.width[*].box[*]                    u_score.width[*].u_peak.late_value[*]           4          8.5       0      0        0.1
    u_norm.rounded_low[*][*]                   u_norm.rounded_high[*][*]                       1          8.9       0      0        0.1
    u_score.window[*]                          u_score.kept[*]                                 10         9.0       0      0        0.1      BUFx2

    =========================================  ==============================================  =========  ========  =====  =======  =======  =============
    start                                      end                                             endpoints  worst_ps  depth  buffers  wire_ps  slowest cells
    =========================================  ==============================================  =========  ========  =====  =======  =======  =============
    u_rot.top[*]                               u_rot.bottom_even[*]                            9          5.6       0      0        0.1
    u_score.width[*].box[*]                    u_score.width[*].u_peak.level[*].value[*]       13         5.9       0      0        0.1
    u_score.partial[*]                         u_score.half[*]                                 3          6.1       0      0        0.2
    u_score.window[*]                          u_score.window[*]                               77         6.2       0      0        0.2
    u_score.partial[*]                         u_score.partial[*]                              5          6.3       0      0        0.1
    u_score.width[*].box[*]                    u_score.width[*].box[*]                         114        6.4       0      0        0.2
    u_score.window[*]                          u_score.width[*].u_peak.level[*].value[*]       6          6.5       0      0        0.3
    u_rot.top[*]                               u_rot.bottom_odd[*]                             9          7.3       0      0        0.1
    u_rot.bottom_odd[*]                        u_perm.wr_data[*]                               2          7.4       0      0        0.1
    u_out.m_axis_tdata[*]                      u_out.m_axis_tdata[*]                           2          7.5       0      0        0.1
    u_rst_sync.asserted[*]                     u_rst_sync.asserted[*]                          2          7.5       0      0        0.1

Every hold endpoint of D0 within 12 ps is a scan input (``SI``): the chains' hops from one flop's output straight to the next flop, which the functional constraints time with ``scan_en`` at 0. No functional data path of D0 comes within 12 ps of hold at FF.
