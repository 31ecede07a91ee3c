# Trial of the metal-only change on the slice. The spare inverter pair of
# cluster 22 is put in front of one load of _00163_ (the A pin of _45017_,
# which has over 700 ps of setup slack at SS), so the function stays as it was.
layers M2-M3

# spare inputs leave the cluster's tie net
disconnect spare_22_inv_0/A
disconnect spare_22_inv_1/A

# _00163_ feeds the pair, and the pair feeds the load it lost
disconnect _45017_/A
connect spare_22_inv_0/A _00163_
new_net eco_trial_0
connect spare_22_inv_0/Y eco_trial_0
connect spare_22_inv_1/A eco_trial_0
new_net eco_trial_1
connect spare_22_inv_1/Y eco_trial_1
connect _45017_/A eco_trial_1
