Runs
====

Each row is one run of the flow or the bench that decided something. WNS,
TNS and hold are at the slow corner (hold at the fast corner where a tree
exists), in ps and ns. Overflow is global routing's count of short gcell
edges. A dash means the run did not reach the step that gives the figure.

=====  =======  =====  ===============  ========  ========  ======  ========  ====  =============  ==============================
Run    Commit   Level  Stage reached    WNS (ps)  TNS (ns)  Hold    Overflow  DRC   Area (um2)     Record
=====  =======  =====  ===============  ========  ========  ======  ========  ====  =============  ==============================
r01    1b9bfb5  slice  synthesis        -36.4     -2.6      \-      \-        \-    10,720         r01_first_synthesis
r01    1b9bfb5  top    synthesis        -53.6     \-        \-      \-        \-    3,050          r01_first_synthesis
r02    d124af7  slice  trial tree       -171.8    -7.30     -9.9    0         \-    11,675 (60%)   r02_slice_first_placement
r03    d124af7  top    trial tree       -671      -172      \-      \-        \-    \-             r03_top_first_placement
r04    1b9bfb5  both   RTL bench        \-        \-        \-      \-        \-    \-             r04_first_throughput
r05    979f2d4  top    mutant baseline  \-        \-        \-      \-        \-    \-             r05_mutant_baseline
r06    ba1578b  top    placement        +78.0     0         +20.1   0         \-    3,989          r06_top_stations_and_spine
r06    ba1578b  top    clock tree       +46.8     0         +10.0   0         \-    4,229          r06_top_stations_and_spine
r07    dd18ddf  slice  detailed route   +42.3     0         +11.5   0         0     11,087 (50%)   r07_first_routing
r07    dd18ddf  top    global route     -1,417.7  -1,113    \-      failed    \-    \-             r07_first_routing
r07    dd18ddf  top    detailed route   +89.1     0         -8.2    0         0     \-             r07_first_routing
r08    fc7f8d3  slice  sign-off         +38.8     0         +11.6   0         0     11,349 (51%)   r08_slice_signoff
r09    1402a2a  top    sign-off         +43.0     0         +7.4    0         0     \-             r09_top_signoff
r10    1402a2a  both   project checks   +24.9     0         -6.4    \-        \-    \-             r10_project_checks
r11    cfef3c0  both   RTL ceilings     \-        \-        \-      \-        \-    \-             r11_throughput_ceilings
r11    4d26ebb  slice  synthesis        -72.7     -11.0     \-      \-        \-    10,322         r11_throughput_ceilings
r11    4d26ebb  slice  placement        0.0       0         \-      \-        \-    11,325 (52%)   r11_throughput_ceilings
r12    5eb6f64  top    static drop      +72.8     0         +19.2   0         0     \-             r12_static_drop
r12    6347fae  slice  static drop      \-        \-        \-      \-        \-    \-             r12_static_drop
r13    826d64e  slice  detailed route   +39.5     0         +13.4   0         0     \-             r13_outline_and_eco
r13    826d64e  top    detailed route   +124.4    0         +19.4   0         0     \-             r13_outline_and_eco
r14    1be2d95  slice  sign-off         +58.9     0         +14.0   0         0     11,599 (53%)   r14_final_signoff
r14    1be2d95  top    sign-off         +93.0     0         +3.7    0         0     \-             r14_final_signoff
r14    1be2d95  both   project checks   +47.7     0         +14.2   \-        \-    \-             r14_final_signoff
r15    1be2d95  slice  release bars     +58.9     0         +14.0   0         0     11,599 (53%)   r15_release
r15    1be2d95  top    release bars     +93.0     0         +3.7    0         0     \-             r15_release
r16    9a1ecf0  slice  detailed route   +33.0     0         +13.4   0         0     11,540 (53%)   r16_clock_split
r16    9a1ecf0  top    detailed route   +125.8    0         +23.0   0         0     \-             r16_clock_split
r17    53f1311  slice  sign-off         +40.7     0         +13.3   0         0     11,540 (53%)   r17_final_signoff
r17    53f1311  top    sign-off         +117.9    0         +14.9   0         0     \-             r17_final_signoff
r17    53f1311  both   project checks   +33.0     0         +13.4   \-        \-    \-             r17_final_signoff
r18    53f1311  slice  release bars     +40.7     0         +13.3   0         0     11,540 (53%)   r18_release
r18    53f1311  top    release bars     +117.9    0         +14.9   0         0     \-             r18_release
r19    ab86701  slice  sign-off         +40.7     0         +13.3   0         0     11,540 (53%)   r19_mutant_survivors
r19    cf8a17c  top    sign-off         +117.9    0         +14.9   0         0     \-             r19_mutant_survivors
r20    5ceab8d  both   RTL ceilings     \-        \-        \-      \-        \-    \-             r20_release11_ceilings
r21    7ee1c69  slice  detailed route   +56.8     0         +13.7   0         0     11,590 (52%)   r21_outline_52
r21    7ee1c69  top    detailed route   +101.6    0         +26.5   0         0     \-             r21_outline_52
r21    7ee1c69  both   project checks   +56.8     0         +13.7   \-        \-    \-             r21_outline_52
r22    df57c06  slice  synthesis        -89.4     -7.1      \-      \-        \-    11,462         r22_gather_and_queues
r22    df57c06  top    synthesis        +13.7     0         \-      \-        \-    4,716          r22_gather_and_queues
r23    b47304c  slice  detailed route   +43.1     0         +13.0   0         0     12,797 (52%)   r23_slice_clock_gather
r24    a27f023  slice  sign-off         +57.8     0         +12.9   0         0     12,778 (52%)   r24_release11_signoff
r24    a27f023  top    sign-off         +90.9     0         +16.3   0         0     \-             r24_release11_signoff
r24    a27f023  both   project checks   +43.1     0         +13.0   \-        \-    \-             r24_release11_signoff
r25    8613610  slice  release bars     +57.8     0         +12.9   0         0     12,778 (52%)   r25_release11
r25    8613610  top    slack only       +87.1     0         +15.8   \-        \-    \-             r25_release11
r26    4e5d0b0  top    RTL bench        \-        \-        \-      \-        \-    \-             r26_mutant_survivors
r27    fcfc453  slice  sign-off         +57.8     0         +12.9   0         0     12,778 (52%)   r27_release11_signed_off
r27    fcfc453  top    sign-off         +120.3    0         +15.8   0         0     \-             r27_release11_signed_off
r27    fcfc453  both   project checks   +43.1     0         +13.0   \-        \-    \-             r27_release11_signed_off
r29    1f0fe2d  slice  sign-off         +69.3     0         +11.6   0         0     spares 84      r29_release12_spares
r29    1f0fe2d  top    sign-off         +46.1     0         +14.5   0         0     spares 112     r29_release12_spares
r29    1f0fe2d  both   project checks   +51.1     0         +13.0   \-        \-    \-             r29_release12_spares
r30    40210a7  slice  release bars     +69.3     0         +11.6   0         0     as r29         r30_release12_signed_off
r30    40210a7  top    release bars     +46.1     0         +14.5   0         0     as r29         r30_release12_signed_off
r30    40210a7  both   project checks   +51.1     0         +13.0   \-        \-    \-             r30_release12_signed_off
r31    bd3b38b  slice  ECO trial        +69.3     0         +11.6   0         0     \-             r31_eco_trial
r31    bd3b38b  top    ECO trial        +46.8     0         +14.5   0         0     \-             r31_eco_trial
r31    bd3b38b  both   ECO flat checks  +51.1     0         +13.0   \-        \-    \-             r31_eco_trial
r32    ba4928c  slice  sign-off         +64.2     0         +13.1   0         0     12,874 (52%)   r32_release13
r32    ba4928c  top    sign-off         +81.6     0         +23.1   0         0     \-             r32_release13
r32    ba4928c  both   project checks   +54.7     0         +13.4   \-        \-    \-             r32_release13
r33    2f066fa  top    RTL bench        \-        \-        \-      \-        \-    \-             r33_control_survivors
r34    0ceb4c4  slice  release bars     +64.2     0         +13.1   0         0     as r32         r34_release13_signed_off
r34    0ceb4c4  top    release bars     +81.6     0         +23.1   0         0     as r32         r34_release13_signed_off
r34    0ceb4c4  both   project checks   +54.7     0         +13.4   \-        \-    \-             r34_release13_signed_off
r35    9cc62a1  slice  sign-off         +64.2     0         +13.1   0         0     12,874 (52%)   r35_release13_new_machine
r35    9cc62a1  top    sign-off         +81.6     0         +23.1   0         0     \-             r35_release13_new_machine
r35    9cc62a1  both   project checks   +54.7     0         +13.4   \-        \-    \-             r35_release13_new_machine
r36    9d8c96e  top    RTL bench        \-        \-        \-      \-        \-    \-             r36_handover_rate
r37    9cc62a1  both   clock trace      \-        \-        \-      \-        \-    \-             r37_clock_margins
r38    8ffbca5  slice  ECO trial        +64.2     0         +13.1   0         0     \-             r38_eco_trial_release13
r38    8ffbca5  top    ECO trial        +80.4     0         +22.4   0         0     \-             r38_eco_trial_release13
r38    8ffbca5  both   ECO flat checks  +54.7     0         +13.4   \-        \-    \-             r38_eco_trial_release13
r39    8ffbca5  slice  release bars     +64.2     0         +13.1   0         0     as r32         r39_release13_bars_empty_build
r39    8ffbca5  top    release bars     +81.6     0         +23.1   0         0     as r32         r39_release13_bars_empty_build
r39    8ffbca5  both   project checks   +54.7     0         +13.4   \-        \-    \-             r39_release13_bars_empty_build
=====  =======  =====  ===============  ========  ========  ======  ========  ====  =============  ==============================
