Performance bin: the 1,072 ps layout timed at 937 ps
=====================================================

The performance bin runs the core clock at 937 ps. Before any change for it, release 1.1's routed
database was timed at that period with every other constraint unchanged, to find which paths miss and why.
The database is run ``eco_latch`` (release 1.1's filled database after the ECO of commit ``7df7f73``,
which moves the lockup latch only). Timing used ``scripts/setup_paths.tcl`` at SS in a session of that
corner alone, on the flow's extraction, with ``CORE_PERIOD_PS=937`` (commit ``dbf8e2f``), and
``scripts/setup_classes.py`` sorted the failing endpoints by the pipeline stage and unit of their start and
end points. The cause column applies fixed rules to the worst path of each class (a hold buffer on it, more
than 25 ps of clock skew paid, wire over 30% of the delay, a fanout of 24 or more, a macro access, 14 or more
cells, or half the cells in RVT). The rules point at where to look and do not replace reading the paths.

Sign-off on the same database and period (``signoff run signoff/alaotra_btb.toml --only slack,clocks``)
read the same worst path, -119.8 ps in ``func`` and ``bist``, with 2,495 and 2,330 failing endpoints.
The two output misses are ``train_ready`` (-80.1 ps from ``u_flush.init_busy``) and ``scan_out[6]``
(-1.5 ps in ``bist``). At 1,072 ps the same database reads +15.2 ps.

Failing endpoints in func at SS (extracted)
-------------------------------------------

=========================================================== ======== ========= ========== =============================== ============================================================================= ================================================================================
Class                                                       Stage    Endpoints Worst (ps) Depth / cell / wire / skew (ps) Cause (worst path)                                                            Worst path
=========================================================== ======== ========= ========== =============================== ============================================================================= ================================================================================
fetch-address input stage                                   L0       14        -96.8      8 / 408 / 33 / 0                threshold flavour (7 of 8 cells RVT)                                          fetch_addr[] to u_index.l1_even_set[]
training input stage                                        T0       2         -55.3      2 / 106 / 7 / 0                 threshold flavour (1 of 2 cells RVT)                                          train_valid to u_trainer.g_skid[].u_gate.u_icg
trainer to update buffer                                    T3 push  1311      -119.8     17 / 789 / 100 / 45             clock arrival (45 ps later launch or earlier capture); logic depth (17 cells) u_trainer.l3_ota_q to u_ub.g_entry[].word_q[]
update-buffer forward match                                 L1       922       -118.6     16 / 792 / 84 / 37              clock arrival (37 ps later launch or earlier capture); logic depth (16 cells) u_trainer.choose to u_forward.forward_data[]
macro address fanout and BIST muxes                         L1       24        -89.5      14 / 792 / 68 / -0              logic depth (14 cells)                                                        u_trainer.choose to g_array[].g_bank[].g_way[].u_collar.u_sram.u_macro/addr_in[]
tag carry and folds                                         L1       7         -64.7      15 / 778 / 71 / 15              logic depth (15 cells)                                                        u_index.addr_q[] to u_index.l2_bank_tag[]
bank read with compare, select and forward                  L2       128       -102.3     19 / 815 / 72 / 34              clock arrival (34 ps later launch or earlier capture); logic depth (19 cells) u_arbiter.l2_btb_probe[] to u_cmp_odd.fields[]
scan and status outputs                                     out      1         -2.1       6 / 201 / 36 / 5                logic depth                                                                   u_cmp_even.probe_ways[] to scan_out[]
flush and initialisation into the trainer and update buffer T1 probe 88        -91.4      13 / 734 / 111 / 42             clock arrival (42 ps later launch or earlier capture)                         u_flush.init_busy to u_trainer.region_match_upper[]
=========================================================== ======== ========= ========== =============================== ============================================================================= ================================================================================

Failing endpoints in bist at SS (extracted)
-------------------------------------------

========================================== ======= ========= ========== =============================== ============================================================================= ==============================================
Class                                      Stage   Endpoints Worst (ps) Depth / cell / wire / skew (ps) Cause (worst path)                                                            Worst path
========================================== ======= ========= ========== =============================== ============================================================================= ==============================================
fetch-address input stage                  L0      14        -97.4      8 / 407 / 34 / 0                threshold flavour (7 of 8 cells RVT)                                          fetch_addr[] to u_index.l1_even_set[]
trainer to update buffer                   T3 push 1259      -119.8     17 / 789 / 100 / 45             clock arrival (45 ps later launch or earlier capture); logic depth (17 cells) u_trainer.l3_ota_q to u_ub.g_entry[].word_q[]
update-buffer forward match                L1      922       -118.6     16 / 792 / 84 / 37              clock arrival (37 ps later launch or earlier capture); logic depth (16 cells) u_trainer.choose to u_forward.forward_data[]
tag carry and folds                        L1      7         -64.7      15 / 778 / 71 / 15              logic depth (15 cells)                                                        u_index.addr_q[] to u_index.l2_bank_tag[]
bank read with compare, select and forward L2      128       -102.3     19 / 815 / 72 / 34              clock arrival (34 ps later launch or earlier capture); logic depth (19 cells) u_arbiter.l2_btb_probe[] to u_cmp_odd.fields[]
scan and status outputs                    out     1         -1.5       6 / 201 / 36 / 4                logic depth                                                                   u_cmp_even.probe_ways[] to scan_out[]
========================================== ======= ========= ========== =============================== ============================================================================= ==============================================

Failing endpoints in func on the placement estimate
---------------------------------------------------

The same check on release 1.1's placement (run ``full_pass_7``, the flow's placement estimate with ideal
clocks, so no skew is counted):

=========================================================== ======== ========= ========== =============================== ==================================== ================================================================================
Class                                                       Stage    Endpoints Worst (ps) Depth / cell / wire / skew (ps) Cause (worst path)                   Worst path
=========================================================== ======== ========= ========== =============================== ==================================== ================================================================================
fetch-address input stage                                   L0       3         -60.0      8 / 411 / 42 / 0                threshold flavour (7 of 8 cells RVT) fetch_addr[] to u_index.l1_even_set[]
trainer to update buffer                                    T3 push  1347      -134.8     23 / 812 / 134 / 0              logic depth (23 cells)               u_trainer.push_btb_bank to u_ub.g_entry[].word_q[]
update-buffer forward match                                 L1       840       -110.0     16 / 779 / 105 / 0              logic depth (16 cells)               u_trainer.choose to u_forward.forward_data[]
macro address fanout and BIST muxes                         L1       25        -118.8     14 / 806 / 80 / 0               logic depth (14 cells)               u_trainer.choose to g_array[].g_bank[].g_way[].u_collar.u_sram.u_macro/addr_in[]
tag carry and folds                                         L1       9         -101.7     15 / 793 / 108 / 0              logic depth (15 cells)               u_index.addr_q[] to u_index.l2_bank_tag[]
bank read with compare, select and forward                  L2       123       -132.2     19 / 857 / 65 / 0               logic depth (19 cells)               u_arbiter.l2_btb_probe[] to u_cmp_odd.fields[]
region expansion and override                               L3       26        -13.8      11 / 748 / 37 / 0               logic depth                          u_region.valid_q[] to u_region.upper_q[]
scan and status outputs                                     out      2         -15.4      5 / 187 / 36 / 0                logic depth                          u_trainer.region_allocate_upper[] to scan_out[]
flush and initialisation into the trainer and update buffer T1 probe 85        -100.8     6 / 300 / 25 / 0                threshold flavour (3 of 6 cells RVT) u_flush.flush_busy to train_ready
=========================================================== ======== ========= ========== =============================== ==================================== ================================================================================

Reading the table
-----------------

Every large class is logic depth, 14 to 19 cells of 30 to 60 ps at SS, with 70 to 110 ps of wire. On the
worst paths of three classes the capturing register is also clocked 34 to 45 ps before the launching one.
On the worst path of all, entry 9 of the update buffer, behind its clock gate, is clocked at 285.9 ps and
the trainer's ``l3_ota_q`` at 338.7 ps. Only the fetch-address input stage is mostly a question of threshold
flavour (seven of its eight cells are RVT, against a stage of 937 - 480 - 35 - 33 = 389 ps). No class has a
hold buffer on its worst path in this database.

- Trainer to update buffer (1,311 endpoints, -119.8 ps). The late training decision (``l3_ota_q`` and
  ``l3_btb_q`` selecting fresh or kept probe results, then the OTA allocation and the entry's data mux) is 17
  cells, with the select register driving the whole word.
- Update-buffer forward match (922 endpoints, -118.6 ps). The trainer's ``choose`` and the OTA index select
  the probe address and compare it with every entry's location before the forward data mux.
- Bank read with compare (128 endpoints, -102.3 ps). The probe's selection in the arbiter and the macro
  read feed the compare fields.
- Flush into the trainer (88 endpoints, -91.4 ps), and ``train_ready`` (-80.1 ps).
- Fetch-address input stage (14 endpoints, -96.8 ps), tag carry and folds (7, -64.7 ps), macro address
  (24, -89.5 ps), training input (2, -55.3 ps).

The worst path, pin by pin (incremental and total delay in ps):

::

    launch clock 338.7 ps, capture clock 285.9 ps, credit 7.9 ps
       0.0   405.5  u_trainer.l3_ota_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       0.1   405.6  place21198/A (BUFx6f_ASAP7_75t_L)
      34.0   439.6  place21198/Y (BUFx6f_ASAP7_75t_L)
      40.2   479.8  _50024_/A (CKINVDCx10_ASAP7_75t_SL)
      42.2   522.0  _50024_/Y (CKINVDCx10_ASAP7_75t_SL)
       1.9   523.9  _50056_/A1 (OA21x2_ASAP7_75t_L)
      57.4   581.3  _50056_/Y (OA21x2_ASAP7_75t_L)
       2.0   583.3  _82496_/D (AND5x2_ASAP7_75t_L)
      59.7   643.0  _82496_/Y (AND5x2_ASAP7_75t_L)
       0.4   643.4  _82507_/E (AND5x2_ASAP7_75t_L)
      73.4   716.8  _82507_/Y (AND5x2_ASAP7_75t_L)
       8.6   725.4  _82590_/B (OR2x6_ASAP7_75t_L)
      60.5   785.9  _82590_/Y (OR2x6_ASAP7_75t_L)
      10.1   796.0  _82772_/A2 (OA22x2_ASAP7_75t_R)
      48.4   844.4  _82772_/Y (OA22x2_ASAP7_75t_R)
       0.0   844.4  _82773_/D (AND4x1_ASAP7_75t_R)
      58.7   903.1  _82773_/Y (AND4x1_ASAP7_75t_R)
       0.1   903.2  _82849_/A (OR4x1_ASAP7_75t_L)
      28.6   931.8  _82849_/Y (OR4x1_ASAP7_75t_L)
       0.2   932.0  _82923_/B (NOR3x1_ASAP7_75t_L)
      32.5   964.5  _82923_/Y (NOR3x1_ASAP7_75t_L)
       0.8   965.3  _83991_/B (AND2x4_ASAP7_75t_L)
      40.7  1006.0  _83991_/Y (AND2x4_ASAP7_75t_L)
       1.0  1007.0  place14778/A (BUFx6f_ASAP7_75t_L)
      26.0  1033.0  place14778/Y (BUFx6f_ASAP7_75t_L)
       0.0  1033.0  _85642_/A1 (AO221x2_ASAP7_75t_L)
      54.0  1087.0  _85642_/Y (AO221x2_ASAP7_75t_L)
       1.0  1088.0  place14574/A (BUFx3_ASAP7_75t_L)
      39.0  1127.0  place14574/Y (BUFx3_ASAP7_75t_L)
       0.0  1127.0  place14572/A (BUFx6f_ASAP7_75t_L)
      32.0  1159.0  place14572/Y (BUFx6f_ASAP7_75t_L)
      34.0  1193.0  _85801_/C (OA211x2_ASAP7_75t_L)
      74.0  1267.0  _85801_/Y (OA211x2_ASAP7_75t_L)
       0.0  1267.0  _85802_/B (AO21x1_ASAP7_75t_L)
      28.0  1295.0  _85802_/Y (AO21x1_ASAP7_75t_L)
       0.0  1295.0  u_ub.g_entry[9].word_q[26]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    required 1175.0, setup 20.9

The region expansion class (L3) fails only on the placement estimate (-13.8 ps); on the extracted layout it
meets 937 ps.
