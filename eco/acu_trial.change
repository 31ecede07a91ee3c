# Trial of the metal-only change on the top, on cluster 18 of the west
# region. The spare inverter pair is put in front of one load of _00994_ (the
# A pin of _32759_, with about 740 ps of setup slack at SS), and the spare flop
# is stitched into the CORE_CLK chain between count[26] and count[20] of
# counter 0 and 1 of slice 3, as release 1.2 stitches the drain flop. Its D
# stays tied low, so the function is unchanged and the chain grows by one
# inverting flop.
layers M2-M3

# spare inputs leave the cluster's tie net
disconnect spare_18_inv_0/A
disconnect spare_18_inv_1/A
disconnect spare_18_flop_0/SI
disconnect spare_18_flop_0/SE

# _00994_ feeds the pair, and the pair feeds the load it lost
disconnect _32759_/A
connect spare_18_inv_0/A _00994_
new_net eco_trial_0
connect spare_18_inv_0/Y eco_trial_0
connect spare_18_inv_1/A eco_trial_0
new_net eco_trial_1
connect spare_18_inv_1/Y eco_trial_1
connect _32759_/A eco_trial_1

# the flop between the two chain flops, with its enable on their scan_en net
disconnect u_counters.slice\[3\].counter\[1\].count\[20\]$_SDFF_PP0_/SI
connect spare_18_flop_0/SI _00990_
new_net eco_trial_scan
connect spare_18_flop_0/QN eco_trial_scan
connect u_counters.slice\[3\].counter\[1\].count\[20\]$_SDFF_PP0_/SI eco_trial_scan
connect spare_18_flop_0/SE net16243
