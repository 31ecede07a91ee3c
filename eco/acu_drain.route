# Where the route of the change file of af120ff on the base top starts: the held nets
# freed and the obstructions (M3, DEF units) in force after the fourth round of
# run 49's route of the same change on the same base (record *Response link
# credit*), in the form of the stage's route_state.txt (flow/metal_change.py
# route --start). Each row names the marker that freed the net or placed the
# obstruction, and its round. A route from no state takes four rounds to get here.
free	_02879_	Short between eco_credit4_take_open and _02879_ on M2, left by the router in round 1
free	_15908_	Corner Spacing between _16163_ and _15908_ on M3 in round 2
free	_20242_	Corner Spacing between _00166_ and _20242_ on M3 in round 2
free	net10324	Corner Spacing between eco_drain_requests_idle and net10324 on M3 in round 2
free	_09756_	Corner Spacing between _08615_ and _09756_ on M3 in round 2
free	_11557_	Corner Spacing between _11073_ and _11557_ on M3 in round 2
free	net10369	Corner Spacing between net14128 and net10369 on M3 in round 2
free	net10273	Corner Spacing between eco_credit1_take_link_n and net10273 on M3 in round 3
free	_11084_	Corner Spacing between _11557_ and _11084_ on M3 in round 3
free	_03175_	Corner Spacing between spare_5_low and _03175_ on M3 in round 3
free	net10405	Corner Spacing between eco_credit2_next_new and net10405 on M3 in round 4
block	M3	79686	168809	79704	168811	Corner Spacing between eco_drain_sent_idle and _06292_, from round 2
block	M3	80478	170969	80496	170971	Corner Spacing between net14142 and _06177_, from round 2
block	M3	97506	170969	97524	170971	Corner Spacing between net14142 and _02177_, from round 2
block	M3	148734	125885	148752	125887	Corner Spacing between _11631_ and clknet_leaf_122_core_clk, from round 2
block	M3	149346	138269	149364	138271	Corner Spacing between eco_credit5_granted1 and _11636_, from round 3
