Runs
====

Each row is one run that decided something. Setup and TNS are at the slow
corner (SS) in the functional mode, hold is the worst of SS and FF, in ps.
The record of each run names its commit and has the report lines. Runs 18
and up are of release 1.1, run 23 of release 1.2, run 24 of release 1.3, run 25 of both, runs 26 to 28 of
release 2.0 (run 26 a partial sign-off of its development build), run 29 of releases 1.0 to
1.3 again, run 30 of them at release 2.0's release commit, runs 31 to 33 of release 2.1 (run 31
a partial sign-off of its development build), run 34 of release 2.1's bench alone, and run 35 of releases 1.0 to 2.0 again after release 2.1's shared changes.

===  ==============================  =========  =============  ======  ==============  ========  ======  ==========================
Run  Record                          Stage      Setup WNS      TNS     Hold            Overflow  DRC     Area (um2)
===  ==============================  =========  =============  ======  ==============  ========  ======  ==========================
1    01_trial_synthesis              synthesis  n/a            n/a     n/a             n/a       n/a     20,216 at 32, 21,038 at 48
2    02_first_placement              placement  +46.3          0       n/a             n/a       n/a     22,014
3    03_first_route                  final      +13.9          0       +7.3            0         2       22,812
4    04_lock48_route                 final      +20.2          0       +12.8           0         0       23,592
5    05_first_signoff                sign-off   +20.6          0       +12.4           n/a       40,058  23,592
6    06_signoff_groups               sign-off   +26.8          0       +12.3           0         0       23,592
7    07_whole_signoff                sign-off   +26.8          0       +12.3           0         0       23,592
8    08_route_not_closed             route      +2.5           0       +10.2           0         1       23,472
9    09_placement_aims               final      +41.7          0       +12.2           0         0       23,614
10   10_signoff_pass                 sign-off   +47.1          0       +11.8           0         0       23,614
11   11_signoff_record               sign-off   +47.1          0       +11.8           0         0       23,614
12   12_signoff_final                sign-off   +47.1          0       +11.8           0         0       23,614
13   13_first_route_congestion       final      +41.7          0       +12.2           0         0       23,614
14   14_bench_seeds                  bench      n/a            n/a     n/a             n/a       n/a     n/a
15   15_repack_read_order            final      +35.0          0       +13.2           0         0       23,616
16   16_signoff_record               sign-off   +32.9          0       +13.1           0         0       23,616
17   17_release                      sign-off   +32.9          0       +13.1           0         0       23,616
18   18_eco_attempt                  ECO route  -59.5          -3,786  +12.3           24        0       n/a
19   19_eco1_signoff_record          sign-off   +7.8           0       +12.1           0         0       23,775
20   20_release_1_1                  sign-off   +7.8           0       +12.1           0         0       23,775
21   21_release_derived_bound        sign-off   +7.8           0       +12.1           0         0       23,775
22   22_release_1_1_signed_off       sign-off   +7.8           0       +12.1           0         0       23,775
23   23_eco2_signoff_record          sign-off   +7.2           0       +12.1           0         0       23,841
24   24_eco3_signoff_record          sign-off   +7.4           0       +12.1           0         0       23,841
25   25_release_1_2_1_3              sign-off   +7.2, +7.4     0       +12.1           0         0       23,841
26   26_r2_trials                    final      +7.6           0       +12.5           0         0       23,718
27   27_r2_signoff_record            sign-off   +7.6           0       +12.5           0         0       23,718
28   28_r2_release                   sign-off   +7.6           0       +12.5           0         0       23,718
29   29_releases_1_signed_off_again  sign-off   +7.2 to +32.9  0       +12.1 to +13.1  0         0       23,616 to 23,841
30   30_releases_1_at_release_2      sign-off   +7.2 to +32.9  0       +12.1 to +13.1  0         0       23,616 to 23,841
31   31_r21_layout                   final      +0.6           0       +11.6           0         0       23,800
32   32_r21_signoff_record           sign-off   +0.6           0       +11.6           0         0       23,800
33   33_r21_release                  sign-off   +0.6           0       +11.6           0         0       23,800
34   34_lookup_bursts                bench      n/a            n/a     n/a             n/a       n/a     n/a
35   35_releases_at_r21              sign-off   +7.2 to +32.9  0       +12.1 to +13.1  0         0       23,616 to 23,841; 23,718
===  ==============================  =========  =============  ======  ==============  ========  ======  ==========================
