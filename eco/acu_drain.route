# Where the route of eco/acu_drain.change on the base top starts: the held
# nets freed and the obstructions (M3, DEF units) in force in the fourth and
# last round of run 51's route of the same change on the same base (record
# *Response link credit*), as the stage's route_state.txt gave them
# (flow/metal_change.py route --start). Each row names the marker that freed
# the net or placed the obstruction, and its round. A route from no state
# takes four rounds to get here.
free	_02879_	Short between eco_credit4_take and _02879_ on M2 in round 1
free	_20242_	Corner Spacing between _00166_ and _20242_ on M3 in round 2
free	_03175_	Corner Spacing between spare_5_low and _03175_ on M3 in round 2
free	_09756_	Corner Spacing between _08615_ and _09756_ on M3 in round 2
free	_13287_	Corner Spacing between spare_27_low and _13287_ on M3 in round 2
free	_13943_	Corner Spacing between eco_drain_sent_idle and _13943_ on M3 in round 2
free	_15908_	Corner Spacing between _16163_ and _15908_ on M3 in round 2
free	net10273	Corner Spacing between eco_credit1_freed_n and net10273 on M3 in round 2
free	net11114	Corner Spacing between eco_credit2_next_n and net11114 on M3 in round 2
block	M3	97506	170969	97524	170971	Corner Spacing between net14142 and _02177_, from round 2
block	M3	80478	170969	80496	170971	Corner Spacing between net14142 and _06177_, from round 2
block	M3	114534	168077	114552	168079	Corner Spacing between eco_credit1_freed_n and _14243_, from round 2
block	M3	149346	138269	149364	138271	Corner Spacing between eco_credit4_granted1 and _11636_, from round 3
block	M3	148734	125885	148752	125887	Corner Spacing between eco_credit4_next_new_n and clknet_leaf_122_core_clk, from round 3
