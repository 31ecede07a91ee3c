# Release 1.2 on the top's spare cells: the DRAIN register, BUSY bit 8 top_busy,
# revision 2, and each response link's credit granted in the cycle that frees its slot.
# Written by eco/map_drain.py from the base top's final netlist and DEF;
# change the script and write it again rather than editing this file.
# Gates that read a tapped net with under 100 ps of setup slack at SS in the base
# (acu_drain_base_slack.txt) are placed beside its driver: _08532_ _09972_ _11637_ _12698_ _13172_ net10341.
layers M2-M4

# existing nets, each found by simulating the cone of the register that reads it
#   _16160_: access_pending & ~access_write, in the read-data registers' cone (wired on M1-M2-M3-M4)
#   _00188_: ~access_pending, in the fan-out of access_pending (wired on M1-M2-M3)
#   _00187_: ~access_write, in the fan-out of access_write (wired on M1-M2-M3)
#   _16171_: read of ID (access_pending & ~access_write & select_identifier), in the read-data registers' cone (wired on M1-M2-M3-M4)
#   net10835: select_busy, in the read-data registers' cone (wired on M1-M2-M3-M4)
#   _18287_: access_address[15:6] == 0 & ~access_address[3], in the ID select's cone (wired on M1-M2-M3)
#   _16163_: access_address[1:0] == 0, in the ID select's cone (wired on M1-M2-M3-M4)
#   _15951_: access_address[2], in the selects' cone (wired on M1-M2-M3)
#   _00001_: ~access_address[4], in the selects' cone (wired on M1-M2-M3)
#   _15944_: access_address[5], in the selects' cone (wired on M1-M2-M3)
#   _18378_: access_wdata[0], in the fan-out of access_wdata[0] (wired on M1-M2-M3)
#   _09148_: core reset of the register file, in the cone of access_pending (wired on M1-M2-M3-M4)
#   _08639_: u_distribution.read_pending, in the fan-out of the distribution's read_pending (wired on M1-M2-M3)
#   _00073_: ~u_distribution.read_pending, in the fan-out of the distribution's read_pending (wired on M1-M2-M3)
#   net10341: u_distribution.bypass, in the cone of dist_valid (wired on M1-M2-M3)
#   _09148_: core reset of the distribution registers, in the cone of the distribution register (wired on M1-M2-M3-M4)
#   net17059: ~collect_valid, in the fan-out of collect_valid (wired on M1-M2-M3)
#   _08584_: ~u_response_fifo.ram_empty (stored != 0), in the cone of the fifo's read_pending and row count (wired on M1-M2-M3)
#   net18116: u_response_fifo.read_pending, in the fan-out of the fifo's read_pending (wired on M1-M2)
#   _15589_: u_response_fifo.stage_count[0], in the fan-out of stage_count[0] (wired on M1-M2-M3)
#   _00166_: ~u_response_fifo.stage_count[1], in the fan-out of stage_count[1] (wired on M1-M2-M3)
#   _08619_: ~queue_empty[0] (queue 0 holds a request), in the distribution register's cone (wired on M1-M2)
#   _08615_: ~queue_empty[1] (queue 1 holds a request), in the distribution register's cone (wired on M1-M2-M3)
#   _08611_: ~queue_empty[2] (queue 2 holds a request), in the distribution register's cone (wired on M1-M2)
#   _08607_: ~queue_empty[3] (queue 3 holds a request), in the distribution register's cone (wired on M1-M2-M3)
#   _08634_: ~queue_empty[4] (queue 4 holds a request), in the distribution register's cone (wired on M1-M2-M3)
#   _08624_: ~queue_empty[5] (queue 5 holds a request), in the distribution register's cone (wired on M1-M2-M3)
#   _08628_: ~queue_empty[6] (queue 6 holds a request), in the distribution register's cone (wired on M1-M2-M3)
#   _08632_: ~queue_empty[7] (queue 7 holds a request), in the distribution register's cone (wired on M1-M2-M3)
#   _13660_: head_take of link 0 (the arbiter's grant), in the cones of link 0's head and tail registers (wired on M1-M2-M3)
#   _08515_: link_up of link 0, in the cone of link 0's credit register (wired on M1-M2-M3)
#   net14142: ~tail_valid of link 0, in the fan-out of link 0's tail_valid (wired on M1-M2-M3-M4)
#   _02223_: ~granted[0] of link 0, in the fan-out of link 0's granted[0] (wired on M1-M2-M3)
#   _13656_: granted[1] of link 0, in the fan-out of link 0's granted[1] (wired on M1-M2-M3)
#   _13657_: ~credit_next of link 0, in the cone of link 0's credit register, at its driver (wired on M1-M2-M3)
#   _13172_: head_take of link 1 (the arbiter's grant), in the cones of link 1's head and tail registers (wired on M1-M2-M3)
#   _08523_: link_up of link 1, in the cone of link 1's credit register (wired on M1-M2-M3)
#   _00146_: ~tail_valid of link 1, in the fan-out of link 1's tail_valid (wired on M1-M2-M3)
#   _02430_: ~granted[0] of link 1, in the fan-out of link 1's granted[0] (wired on M1-M2-M3)
#   _04250_: ~granted[1] of link 1, in the fan-out of link 1's granted[1] (wired on M1-M2-M3-M4)
#   _13166_: ~credit_next of link 1, in the cone of link 1's credit register, at its driver (wired on M1-M2-M3)
#   _12698_: ~head_take of link 2 (the arbiter's grant), in the cones of link 2's head and tail registers (wired on M1-M2-M3)
#   net11577: link_up of link 2, in the cone of link 2's credit register (wired on M1-M2-M3)
#   _00140_: ~tail_valid of link 2, in the fan-out of link 2's tail_valid (wired on M1-M2-M3)
#   _12685_: granted[0] of link 2, in the fan-out of link 2's granted[0] (wired on M1-M2-M3)
#   _12687_: granted[1] of link 2, in the fan-out of link 2's granted[1] (wired on M1-M2-M3)
#   _12684_: credit_next of link 2, in the cone of link 2's credit register, at its driver (wired on M1-M2-M3)
#   _12122_: head_take of link 3 (the arbiter's grant), in the cones of link 3's head and tail registers (wired on M1-M2-M3)
#   _08540_: link_up of link 3, in the cone of link 3's credit register (wired on M1-M2-M3)
#   net14128: ~tail_valid of link 3, in the fan-out of link 3's tail_valid (wired on M1-M2-M3-M4)
#   _02844_: ~granted[0] of link 3, in the fan-out of link 3's granted[0] (wired on M1-M2-M3-M4)
#   _12114_: credit_next of link 3, in the cone of link 3's credit register, at its driver (wired on M1-M2-M3)
#   _11637_: ~head_valid | head_take of link 4, in the cones of link 4's head, tail and head data registers (wired on M1-M2-M3)
#   _11626_: head_valid of link 4, in the fan-out of link 4's head_valid (wired on M1-M2-M3)
#   _08548_: link_up of link 4, in the cone of link 4's credit register (wired on M1-M2-M3)
#   net14125: ~tail_valid of link 4, in the fan-out of link 4's tail_valid (wired on M1-M2-M3)
#   _03051_: ~granted[0] of link 4, in the fan-out of link 4's granted[0] (wired on M1-M2-M3-M4)
#   _04252_: ~granted[1] of link 4, in the fan-out of link 4's granted[1] (wired on M1-M2-M3-M4)
#   _11631_: ~credit_next of link 4, in the cone of link 4's credit register, at its driver (wired on M1-M2-M3)
#   _11073_: ~head_take of link 5 (the arbiter's grant), in the cones of link 5's head and tail registers (wired on M1-M2-M3-M4)
#   _08532_: link_up of link 5, in the cone of link 5's credit register (wired on M1-M2-M3)
#   _00125_: ~tail_valid of link 5, in the fan-out of link 5's tail_valid (wired on M1-M2-M3-M4)
#   _03258_: ~granted[0] of link 5, in the fan-out of link 5's granted[0] (wired on M1-M2-M3-M4)
#   _04255_: ~granted[1] of link 5, in the fan-out of link 5's granted[1] (wired on M1-M2-M3-M4)
#   _11064_: ~credit_next of link 5, in the cone of link 5's credit register, at its driver (wired on M1-M2-M3)
#   _10468_: head_take of link 6 (the arbiter's grant), in the cones of link 6's head and tail registers (wired on M1-M2-M3)
#   net11576: link_up of link 6, in the cone of link 6's credit register, and taken from a buffered copy wired on M1 to M3 (wired on M1-M2-M3)
#   _00120_: ~tail_valid of link 6, in the fan-out of link 6's tail_valid (wired on M1-M2-M3)
#   _10458_: granted[0] of link 6, in the fan-out of link 6's granted[0] (wired on M1-M2-M3)
#   _04253_: ~granted[1] of link 6, in the fan-out of link 6's granted[1] (wired on M1-M2-M3-M4)
#   _10462_: ~credit_next of link 6, in the cone of link 6's credit register, at its driver (wired on M1-M2-M3)
#   _09972_: ~head_take of link 7 (the arbiter's grant), in the cones of link 7's head and tail registers (wired on M1-M2-M3)
#   _08556_: link_up of link 7, in the cone of link 7's credit register (wired on M1-M2-M3-M4)
#   _09927_: tail_valid of link 7, in the fan-out of link 7's tail_valid (wired on M1-M2-M3-M4)
#   _09928_: granted[0] of link 7, in the fan-out of link 7's granted[0] (wired on M1-M2)
#   _09930_: granted[1] of link 7, in the fan-out of link 7's granted[1] (wired on M1-M2-M3)
#   _09931_: ~credit_next of link 7, in the cone of link 7's credit register, at its driver (wired on M1-M2-M3)
#   _06895_: D of cross_rdata[0], moved off its register (wired on M1-M2-M3)
#   _06894_: D of cross_rdata[1], moved off its register (wired on M1-M2-M3)
#   _06887_: D of cross_rdata[8], moved off its register (wired on M1-M2-M3)
#   _08343_: D of req_ready, moved off its register (wired on M1-M2-M3-M4)
#   _08346_: D of u_ingress.ingress_valid, also the D of its copy on a spare flop, since each net of its output runs above M4 (wired on M1-M2-M3-M4)
#   _08219_: D of u_response_fifo.rsp_valid, also the D of its copy on a spare flop, since each net of its output runs above M4 (wired on M1-M2-M3)
#   _08254_: D of u_response_collector.link[3].u_skid.granted[1], also the D of its copy on a spare flop, since each net of its output runs above M4 (wired on M1-M2-M3)

# spares, each the nearest free one of its kind to its inputs and loads
#   spare_12_nor2_1 (10.5 um): access_pending & access_write
#   spare_21_flop_1 (5.2 um): ~u_ingress.ingress_valid (QN of a copy of the register)
#   spare_7_flop_0 (3.0 um): ~u_response_fifo.rsp_valid (QN of a copy of the register)
#   spare_11_and2_0 (3.7 um): address[15:6] == 0, bit 3 low, aligned
#   spare_11_nor2_1 (3.6 um): bit 4 high, bit 2 low
#   spare_11_nand2_1 (4.4 um): ~(select_upper & select_low)
#   spare_11_nor2_0 (5.2 um): select_drain, word 4
#   spare_12_nand2_0 (6.6 um): ~write enable of DRAIN
#   spare_12_inv_0 (7.1 um): write enable of DRAIN
#   spare_11_nand2_0 (6.3 um): ~read of DRAIN
#   spare_11_inv_0 (6.6 um): drain
#   spare_12_aoi22_0 (1.0 um): ~(write ? wdata[0] : drain)
#   spare_13_nor2_1 (5.0 um): next drain, cleared by the core reset
#   spare_12_flop_0 (5.6 um): ~drain (QN)
#   spare_11_inv_strong_0 (3.6 um): ~read-data bit 0 of release 1.1
#   spare_11_oai22_0 (3.4 um): read-data bit 0: ID bit 0 dropped, drain under the DRAIN select
#   spare_11_or2_0 (0.9 um): read-data bit 1: ID bit 1 taken
#   spare_18_and2_0 (10.7 um): next req_ready, held low while drain is 1
#   spare_28_nor2_0 (8.2 um): ~(bypass | read_pending)
#   spare_23_nor2_1 (4.9 um): next sent
#   spare_22_flop_0 (7.6 um): ~sent (QN)
#   spare_15_nor2_0 (9.0 um): next sent_seen
#   spare_15_flop_0 (13.0 um): ~sent_seen (QN)
#   spare_29_nor2_0 (10.8 um): queues 0 and 1 empty
#   spare_29_nor2_1 (11.0 um): queues 2 and 3 empty
#   spare_25_nor2_1 (12.2 um): queues 4 and 5 empty
#   spare_25_nor2_0 (9.4 um): queues 6 and 7 empty
#   spare_28_nand2_1 (5.9 um): a queue of 0 to 3 holds a request
#   spare_25_nand2_0 (5.2 um): a queue of 4 to 7 holds a request
#   spare_28_nor2_1 (1.2 um): every request queue empty
#   spare_24_nand2_1 (6.5 um): a queue or a queue read holds a request
#   spare_22_nand2_0 (6.4 um): sent | sent_seen
#   spare_23_nor2_0 (5.3 um): no request past the ingress register
#   spare_15_nor2_1 (10.0 um): no row stored or read
#   spare_9_and2_0 (13.9 um): no collected response, row or row read
#   spare_7_nand2_0 (4.4 um): stage_count[1] | rsp_valid
#   spare_7_nor2_1 (4.1 um): staging entries and egress register empty
#   spare_21_and2_0 (9.1 um): the top holds no request
#   spare_8_and2_0 (9.4 um): the top holds no response
#   spare_14_and2_0 (5.9 um): ~top_busy
#   spare_12_nand2_1 (4.5 um): ~read of BUSY
#   spare_12_nor2_0 (5.2 um): read of BUSY with top_busy
#   spare_12_or2_0 (12.3 um): read-data bit 8: top_busy under the BUSY select
#   spare_28_inv_strong_0 (5.5 um): ~granted[1] of link 0
#   spare_28_nand2_0 (12.2 um): ~(head_take & link_up) of link 0
#   spare_24_inv_strong_0 (7.2 um): granted[1] of link 0
#   spare_24_nor2_1 (12.6 um): head_take & link_up & ~granted[1] of link 0
#   spare_24_oai22_0 (3.0 um): ~(head_take & link_up & tail_valid + granted < 2) of link 0
#   spare_25_and2_0 (7.1 um): ~credit_next of link 0, the slot freed by head_take counted free
#   spare_25_nand2_1 (2.3 um): ~(head_take & link_up) of link 1
#   spare_24_inv_1 (7.4 um): granted[1] of link 1
#   spare_24_nor2_0 (3.3 um): head_take & link_up & ~granted[1] of link 1
#   spare_25_oai22_0 (7.9 um): ~(head_take & link_up & tail_valid + granted < 2) of link 1
#   spare_24_and2_0 (12.1 um): ~credit_next of link 1, the slot freed by head_take counted free
#   spare_25_inv_1 (4.1 um): head_take of link 2 (the arbiter's grant)
#   spare_26_inv_1 (7.5 um): ~granted[0] of link 2
#   spare_25_inv_0 (5.0 um): ~granted[1] of link 2
#   spare_24_nand2_0 (22.8 um): ~(head_take & link_up) of link 2
#   spare_25_inv_strong_0 (14.1 um): granted[1] of link 2
#   spare_26_nor2_1 (0.4 um): head_take & link_up & ~granted[1] of link 2
#   spare_28_oai22_0 (17.7 um): ~(head_take & link_up & tail_valid + granted < 2) of link 2
#   spare_28_inv_0 (7.5 um): ~credit_next of link 2 before the change
#   spare_26_nand2_0 (4.4 um): credit_next of link 2, the slot freed by head_take counted free
#   spare_26_flop_0 (7.2 um): ~granted[1] of link 3 (QN of a copy of the register)
#   spare_27_nand2_0 (21.1 um): ~(head_take & link_up) of link 3
#   spare_26_inv_strong_0 (0.6 um): granted[1] of link 3
#   spare_26_nor2_0 (7.1 um): head_take & link_up & ~granted[1] of link 3
#   spare_26_oai22_0 (6.4 um): ~(head_take & link_up & tail_valid + granted < 2) of link 3
#   spare_26_inv_0 (5.5 um): ~credit_next of link 3 before the change
#   spare_26_nand2_1 (6.1 um): credit_next of link 3, the slot freed by head_take counted free
#   spare_10_and2_0 (5.2 um): head_take of link 4
#   spare_16_nand2_0 (6.0 um): ~(head_take & link_up) of link 4
#   spare_10_inv_1 (2.7 um): granted[1] of link 4
#   spare_16_nor2_0 (5.5 um): head_take & link_up & ~granted[1] of link 4
#   spare_10_oai22_0 (7.9 um): ~(head_take & link_up & tail_valid + granted < 2) of link 4
#   spare_16_and2_0 (13.6 um): ~credit_next of link 4, the slot freed by head_take counted free
#   spare_5_inv_strong_0 (15.8 um): head_take of link 5 (the arbiter's grant)
#   spare_10_nand2_1 (2.5 um): ~(head_take & link_up) of link 5
#   spare_10_inv_0 (6.0 um): granted[1] of link 5
#   spare_10_nor2_1 (6.6 um): head_take & link_up & ~granted[1] of link 5
#   spare_5_oai22_0 (13.2 um): ~(head_take & link_up & tail_valid + granted < 2) of link 5
#   spare_5_and2_0 (6.9 um): ~credit_next of link 5, the slot freed by head_take counted free
#   spare_4_inv_strong_0 (3.2 um): ~granted[0] of link 6
#   spare_4_nand2_1 (5.2 um): ~(head_take & link_up) of link 6
#   spare_4_inv_1 (5.3 um): granted[1] of link 6
#   spare_4_nor2_1 (0.4 um): head_take & link_up & ~granted[1] of link 6
#   spare_4_oai22_0 (1.5 um): ~(head_take & link_up & tail_valid + granted < 2) of link 6
#   spare_4_and2_0 (3.4 um): ~credit_next of link 6, the slot freed by head_take counted free
#   spare_3_inv_1 (10.4 um): head_take of link 7 (the arbiter's grant)
#   spare_3_inv_0 (11.3 um): ~tail_valid of link 7
#   spare_3_inv_strong_0 (5.8 um): ~granted[0] of link 7
#   spare_4_inv_0 (6.5 um): ~granted[1] of link 7
#   spare_4_nand2_0 (8.3 um): ~(head_take & link_up) of link 7
#   spare_5_inv_0 (7.5 um): granted[1] of link 7
#   spare_4_nor2_0 (5.1 um): head_take & link_up & ~granted[1] of link 7
#   spare_3_oai22_0 (5.8 um): ~(head_take & link_up & tail_valid + granted < 2) of link 7
#   spare_3_and2_0 (9.2 um): ~credit_next of link 7, the slot freed by head_take counted free

# new nets
new_net eco_drain_write
new_net eco_drain_ingress_idle
new_net eco_drain_egress_idle
new_net eco_drain_select_upper
new_net eco_drain_select_low
new_net eco_drain_select_drain_n
new_net eco_drain_select_drain
new_net eco_drain_write_drain_n
new_net eco_drain_write_drain
new_net eco_drain_read_drain_n
new_net eco_drain_drain
new_net eco_drain_drain_hold_n
new_net eco_drain_drain_d
new_net eco_drain_drain_q_n
new_net eco_drain_rdata0_old_n
new_net eco_drain_rdata0_new
new_net eco_drain_rdata1_new
new_net eco_drain_ready_new
new_net eco_drain_sent_idle
new_net eco_drain_sent_d
new_net eco_drain_sent_q_n
new_net eco_drain_seen_d
new_net eco_drain_seen_q_n
new_net eco_drain_queues_01_idle
new_net eco_drain_queues_23_idle
new_net eco_drain_queues_45_idle
new_net eco_drain_queues_67_idle
new_net eco_drain_queues_03_busy
new_net eco_drain_queues_47_busy
new_net eco_drain_queues_idle
new_net eco_drain_queued_busy
new_net eco_drain_sent_busy
new_net eco_drain_requests_idle
new_net eco_drain_rows_idle
new_net eco_drain_collected_idle
new_net eco_drain_front_busy
new_net eco_drain_front_idle
new_net eco_drain_request_idle
new_net eco_drain_response_idle
new_net eco_drain_top_idle
new_net eco_drain_read_busy_n
new_net eco_drain_read_top_busy
new_net eco_drain_rdata8_new
new_net eco_credit0_granted1_n
new_net eco_credit0_take_link_n
new_net eco_credit0_granted1
new_net eco_credit0_take_open
new_net eco_credit0_freed_n
new_net eco_credit0_next_new_n
new_net eco_credit1_take_link_n
new_net eco_credit1_granted1
new_net eco_credit1_take_open
new_net eco_credit1_freed_n
new_net eco_credit1_next_new_n
new_net eco_credit2_take
new_net eco_credit2_granted0_n
new_net eco_credit2_granted1_n
new_net eco_credit2_take_link_n
new_net eco_credit2_granted1
new_net eco_credit2_take_open
new_net eco_credit2_freed_n
new_net eco_credit2_next_n
new_net eco_credit2_next_new
new_net eco_credit3_granted1_n
new_net eco_credit3_take_link_n
new_net eco_credit3_granted1
new_net eco_credit3_take_open
new_net eco_credit3_freed_n
new_net eco_credit3_next_n
new_net eco_credit3_next_new
new_net eco_credit4_take
new_net eco_credit4_take_link_n
new_net eco_credit4_granted1
new_net eco_credit4_take_open
new_net eco_credit4_freed_n
new_net eco_credit4_next_new_n
new_net eco_credit5_take
new_net eco_credit5_take_link_n
new_net eco_credit5_granted1
new_net eco_credit5_take_open
new_net eco_credit5_freed_n
new_net eco_credit5_next_new_n
new_net eco_credit6_granted0_n
new_net eco_credit6_take_link_n
new_net eco_credit6_granted1
new_net eco_credit6_take_open
new_net eco_credit6_freed_n
new_net eco_credit6_next_new_n
new_net eco_credit7_take
new_net eco_credit7_tail_n
new_net eco_credit7_granted0_n
new_net eco_credit7_granted1_n
new_net eco_credit7_take_link_n
new_net eco_credit7_granted1
new_net eco_credit7_take_open
new_net eco_credit7_freed_n
new_net eco_credit7_next_new_n

# access_pending & access_write
disconnect spare_12_nor2_1/A
connect spare_12_nor2_1/A _00188_
disconnect spare_12_nor2_1/B
connect spare_12_nor2_1/B _00187_
connect spare_12_nor2_1/Y eco_drain_write

# ~u_ingress.ingress_valid (QN of a copy of the register)
disconnect spare_21_flop_1/D
connect spare_21_flop_1/D _08346_
connect spare_21_flop_1/QN eco_drain_ingress_idle
# scan: after u_ingress.ingress_data\[91\]$_DFFE_PP_, ahead of u_ingress.ingress_data\[33\]$_DFFE_PP_ (2.5 um)
disconnect spare_21_flop_1/SE
connect spare_21_flop_1/SE net16222
disconnect spare_21_flop_1/SI
connect spare_21_flop_1/SI _04018_
disconnect u_ingress.ingress_data\[33\]$_DFFE_PP_/SI
connect u_ingress.ingress_data\[33\]$_DFFE_PP_/SI eco_drain_ingress_idle

# ~u_response_fifo.rsp_valid (QN of a copy of the register)
disconnect spare_7_flop_0/D
connect spare_7_flop_0/D _08219_
connect spare_7_flop_0/QN eco_drain_egress_idle
# scan: after u_counters.slice\[6\].counter\[1\].count\[25\]$_SDFF_PP0_, ahead of u_counters.slice\[4\].counter\[4\].count\[30\]$_SDFF_PP0_ (4.3 um)
disconnect spare_7_flop_0/SE
connect spare_7_flop_0/SE net16198
disconnect spare_7_flop_0/SI
connect spare_7_flop_0/SI _00481_
disconnect u_counters.slice\[4\].counter\[4\].count\[30\]$_SDFF_PP0_/SI
connect u_counters.slice\[4\].counter\[4\].count\[30\]$_SDFF_PP0_/SI eco_drain_egress_idle

# address[15:6] == 0, bit 3 low, aligned
disconnect spare_11_and2_0/A
connect spare_11_and2_0/A _18287_
disconnect spare_11_and2_0/B
connect spare_11_and2_0/B _16163_
connect spare_11_and2_0/Y eco_drain_select_upper

# bit 4 high, bit 2 low
disconnect spare_11_nor2_1/A
connect spare_11_nor2_1/A _00001_
disconnect spare_11_nor2_1/B
connect spare_11_nor2_1/B _15951_
connect spare_11_nor2_1/Y eco_drain_select_low

# ~(select_upper & select_low)
disconnect spare_11_nand2_1/A
connect spare_11_nand2_1/A eco_drain_select_upper
disconnect spare_11_nand2_1/B
connect spare_11_nand2_1/B eco_drain_select_low
connect spare_11_nand2_1/Y eco_drain_select_drain_n

# select_drain, word 4
disconnect spare_11_nor2_0/A
connect spare_11_nor2_0/A eco_drain_select_drain_n
disconnect spare_11_nor2_0/B
connect spare_11_nor2_0/B _15944_
connect spare_11_nor2_0/Y eco_drain_select_drain

# ~write enable of DRAIN
disconnect spare_12_nand2_0/A
connect spare_12_nand2_0/A eco_drain_write
disconnect spare_12_nand2_0/B
connect spare_12_nand2_0/B eco_drain_select_drain
connect spare_12_nand2_0/Y eco_drain_write_drain_n

# write enable of DRAIN
disconnect spare_12_inv_0/A
connect spare_12_inv_0/A eco_drain_write_drain_n
connect spare_12_inv_0/Y eco_drain_write_drain

# ~read of DRAIN
disconnect spare_11_nand2_0/A
connect spare_11_nand2_0/A _16160_
disconnect spare_11_nand2_0/B
connect spare_11_nand2_0/B eco_drain_select_drain
connect spare_11_nand2_0/Y eco_drain_read_drain_n

# drain
disconnect spare_11_inv_0/A
connect spare_11_inv_0/A eco_drain_drain_q_n
connect spare_11_inv_0/Y eco_drain_drain

# ~(write ? wdata[0] : drain)
disconnect spare_12_aoi22_0/A1
connect spare_12_aoi22_0/A1 eco_drain_write_drain
disconnect spare_12_aoi22_0/A2
connect spare_12_aoi22_0/A2 _18378_
disconnect spare_12_aoi22_0/B1
connect spare_12_aoi22_0/B1 eco_drain_write_drain_n
disconnect spare_12_aoi22_0/B2
connect spare_12_aoi22_0/B2 eco_drain_drain
connect spare_12_aoi22_0/Y eco_drain_drain_hold_n

# next drain, cleared by the core reset
disconnect spare_13_nor2_1/A
connect spare_13_nor2_1/A eco_drain_drain_hold_n
disconnect spare_13_nor2_1/B
connect spare_13_nor2_1/B _09148_
connect spare_13_nor2_1/Y eco_drain_drain_d

# ~drain (QN)
disconnect spare_12_flop_0/D
connect spare_12_flop_0/D eco_drain_drain_d
connect spare_12_flop_0/QN eco_drain_drain_q_n
# scan: after u_counters.slice\[5\].counter\[4\].count\[25\]$_SDFF_PP0_, ahead of u_counters.slice\[5\].counter\[3\].count\[28\]$_SDFF_PP0_ (9.0 um)
disconnect spare_12_flop_0/SE
connect spare_12_flop_0/SE net16198
disconnect spare_12_flop_0/SI
connect spare_12_flop_0/SI _00547_
disconnect u_counters.slice\[5\].counter\[3\].count\[28\]$_SDFF_PP0_/SI
connect u_counters.slice\[5\].counter\[3\].count\[28\]$_SDFF_PP0_/SI eco_drain_drain_q_n

# ~read-data bit 0 of release 1.1
disconnect spare_11_inv_strong_0/A
connect spare_11_inv_strong_0/A _06895_
connect spare_11_inv_strong_0/Y eco_drain_rdata0_old_n

# read-data bit 0: ID bit 0 dropped, drain under the DRAIN select
disconnect spare_11_oai22_0/A1
connect spare_11_oai22_0/A1 eco_drain_rdata0_old_n
disconnect spare_11_oai22_0/A2
connect spare_11_oai22_0/A2 _16171_
disconnect spare_11_oai22_0/B1
connect spare_11_oai22_0/B1 eco_drain_read_drain_n
disconnect spare_11_oai22_0/B2
connect spare_11_oai22_0/B2 eco_drain_drain_q_n
connect spare_11_oai22_0/Y eco_drain_rdata0_new

# read-data bit 1: ID bit 1 taken
disconnect spare_11_or2_0/A
connect spare_11_or2_0/A _06894_
disconnect spare_11_or2_0/B
connect spare_11_or2_0/B _16171_
connect spare_11_or2_0/Y eco_drain_rdata1_new

# next req_ready, held low while drain is 1
disconnect spare_18_and2_0/A
connect spare_18_and2_0/A _08343_
disconnect spare_18_and2_0/B
connect spare_18_and2_0/B eco_drain_drain_q_n
connect spare_18_and2_0/Y eco_drain_ready_new

# ~(bypass | read_pending)
disconnect spare_28_nor2_0/A
connect spare_28_nor2_0/A net10341
disconnect spare_28_nor2_0/B
connect spare_28_nor2_0/B _08639_
connect spare_28_nor2_0/Y eco_drain_sent_idle

# next sent
disconnect spare_23_nor2_1/A
connect spare_23_nor2_1/A eco_drain_sent_idle
disconnect spare_23_nor2_1/B
connect spare_23_nor2_1/B _09148_
connect spare_23_nor2_1/Y eco_drain_sent_d

# ~sent (QN)
disconnect spare_22_flop_0/D
connect spare_22_flop_0/D eco_drain_sent_d
connect spare_22_flop_0/QN eco_drain_sent_q_n
# scan: after u_ingress.ingress_data\[106\]$_DFFE_PP_, ahead of u_response_collector.link\[0\].u_skid.tail_data\[100\]$_DFFE_PP_ (5.3 um)
disconnect spare_22_flop_0/SE
connect spare_22_flop_0/SE net16222
disconnect spare_22_flop_0/SI
connect spare_22_flop_0/SI _04033_
disconnect u_response_collector.link\[0\].u_skid.tail_data\[100\]$_DFFE_PP_/SI
connect u_response_collector.link\[0\].u_skid.tail_data\[100\]$_DFFE_PP_/SI eco_drain_sent_q_n

# next sent_seen
disconnect spare_15_nor2_0/A
connect spare_15_nor2_0/A eco_drain_sent_q_n
disconnect spare_15_nor2_0/B
connect spare_15_nor2_0/B _09148_
connect spare_15_nor2_0/Y eco_drain_seen_d

# ~sent_seen (QN)
disconnect spare_15_flop_0/D
connect spare_15_flop_0/D eco_drain_seen_d
connect spare_15_flop_0/QN eco_drain_seen_q_n
# scan: after u_counters.slice\[0\].counter\[1\].count\[8\]$_SDFF_PP0_, ahead of u_counters.slice\[0\].counter\[0\].count\[13\]$_SDFF_PP0_ (5.5 um)
disconnect spare_15_flop_0/SE
connect spare_15_flop_0/SE net16220
disconnect spare_15_flop_0/SI
connect spare_15_flop_0/SI _01418_
disconnect u_counters.slice\[0\].counter\[0\].count\[13\]$_SDFF_PP0_/SI
connect u_counters.slice\[0\].counter\[0\].count\[13\]$_SDFF_PP0_/SI eco_drain_seen_q_n

# queues 0 and 1 empty
disconnect spare_29_nor2_0/A
connect spare_29_nor2_0/A _08619_
disconnect spare_29_nor2_0/B
connect spare_29_nor2_0/B _08615_
connect spare_29_nor2_0/Y eco_drain_queues_01_idle

# queues 2 and 3 empty
disconnect spare_29_nor2_1/A
connect spare_29_nor2_1/A _08611_
disconnect spare_29_nor2_1/B
connect spare_29_nor2_1/B _08607_
connect spare_29_nor2_1/Y eco_drain_queues_23_idle

# queues 4 and 5 empty
disconnect spare_25_nor2_1/A
connect spare_25_nor2_1/A _08634_
disconnect spare_25_nor2_1/B
connect spare_25_nor2_1/B _08624_
connect spare_25_nor2_1/Y eco_drain_queues_45_idle

# queues 6 and 7 empty
disconnect spare_25_nor2_0/A
connect spare_25_nor2_0/A _08628_
disconnect spare_25_nor2_0/B
connect spare_25_nor2_0/B _08632_
connect spare_25_nor2_0/Y eco_drain_queues_67_idle

# a queue of 0 to 3 holds a request
disconnect spare_28_nand2_1/A
connect spare_28_nand2_1/A eco_drain_queues_01_idle
disconnect spare_28_nand2_1/B
connect spare_28_nand2_1/B eco_drain_queues_23_idle
connect spare_28_nand2_1/Y eco_drain_queues_03_busy

# a queue of 4 to 7 holds a request
disconnect spare_25_nand2_0/A
connect spare_25_nand2_0/A eco_drain_queues_45_idle
disconnect spare_25_nand2_0/B
connect spare_25_nand2_0/B eco_drain_queues_67_idle
connect spare_25_nand2_0/Y eco_drain_queues_47_busy

# every request queue empty
disconnect spare_28_nor2_1/A
connect spare_28_nor2_1/A eco_drain_queues_03_busy
disconnect spare_28_nor2_1/B
connect spare_28_nor2_1/B eco_drain_queues_47_busy
connect spare_28_nor2_1/Y eco_drain_queues_idle

# a queue or a queue read holds a request
disconnect spare_24_nand2_1/A
connect spare_24_nand2_1/A eco_drain_queues_idle
disconnect spare_24_nand2_1/B
connect spare_24_nand2_1/B _00073_
connect spare_24_nand2_1/Y eco_drain_queued_busy

# sent | sent_seen
disconnect spare_22_nand2_0/A
connect spare_22_nand2_0/A eco_drain_sent_q_n
disconnect spare_22_nand2_0/B
connect spare_22_nand2_0/B eco_drain_seen_q_n
connect spare_22_nand2_0/Y eco_drain_sent_busy

# no request past the ingress register
disconnect spare_23_nor2_0/A
connect spare_23_nor2_0/A eco_drain_queued_busy
disconnect spare_23_nor2_0/B
connect spare_23_nor2_0/B eco_drain_sent_busy
connect spare_23_nor2_0/Y eco_drain_requests_idle

# no row stored or read
disconnect spare_15_nor2_1/A
connect spare_15_nor2_1/A _08584_
disconnect spare_15_nor2_1/B
connect spare_15_nor2_1/B net18116
connect spare_15_nor2_1/Y eco_drain_rows_idle

# no collected response, row or row read
disconnect spare_9_and2_0/A
connect spare_9_and2_0/A eco_drain_rows_idle
disconnect spare_9_and2_0/B
connect spare_9_and2_0/B net17059
connect spare_9_and2_0/Y eco_drain_collected_idle

# stage_count[1] | rsp_valid
disconnect spare_7_nand2_0/A
connect spare_7_nand2_0/A _00166_
disconnect spare_7_nand2_0/B
connect spare_7_nand2_0/B eco_drain_egress_idle
connect spare_7_nand2_0/Y eco_drain_front_busy

# staging entries and egress register empty
disconnect spare_7_nor2_1/A
connect spare_7_nor2_1/A eco_drain_front_busy
disconnect spare_7_nor2_1/B
connect spare_7_nor2_1/B _15589_
connect spare_7_nor2_1/Y eco_drain_front_idle

# the top holds no request
disconnect spare_21_and2_0/A
connect spare_21_and2_0/A eco_drain_requests_idle
disconnect spare_21_and2_0/B
connect spare_21_and2_0/B eco_drain_ingress_idle
connect spare_21_and2_0/Y eco_drain_request_idle

# the top holds no response
disconnect spare_8_and2_0/A
connect spare_8_and2_0/A eco_drain_collected_idle
disconnect spare_8_and2_0/B
connect spare_8_and2_0/B eco_drain_front_idle
connect spare_8_and2_0/Y eco_drain_response_idle

# ~top_busy
disconnect spare_14_and2_0/A
connect spare_14_and2_0/A eco_drain_request_idle
disconnect spare_14_and2_0/B
connect spare_14_and2_0/B eco_drain_response_idle
connect spare_14_and2_0/Y eco_drain_top_idle

# ~read of BUSY
disconnect spare_12_nand2_1/A
connect spare_12_nand2_1/A _16160_
disconnect spare_12_nand2_1/B
connect spare_12_nand2_1/B net10835
connect spare_12_nand2_1/Y eco_drain_read_busy_n

# read of BUSY with top_busy
disconnect spare_12_nor2_0/A
connect spare_12_nor2_0/A eco_drain_read_busy_n
disconnect spare_12_nor2_0/B
connect spare_12_nor2_0/B eco_drain_top_idle
connect spare_12_nor2_0/Y eco_drain_read_top_busy

# read-data bit 8: top_busy under the BUSY select
disconnect spare_12_or2_0/A
connect spare_12_or2_0/A _06887_
disconnect spare_12_or2_0/B
connect spare_12_or2_0/B eco_drain_read_top_busy
connect spare_12_or2_0/Y eco_drain_rdata8_new

# ~granted[1] of link 0
disconnect spare_28_inv_strong_0/A
connect spare_28_inv_strong_0/A _13656_
connect spare_28_inv_strong_0/Y eco_credit0_granted1_n

# ~(head_take & link_up) of link 0
disconnect spare_28_nand2_0/A
connect spare_28_nand2_0/A _13660_
disconnect spare_28_nand2_0/B
connect spare_28_nand2_0/B _08515_
connect spare_28_nand2_0/Y eco_credit0_take_link_n

# granted[1] of link 0
disconnect spare_24_inv_strong_0/A
connect spare_24_inv_strong_0/A eco_credit0_granted1_n
connect spare_24_inv_strong_0/Y eco_credit0_granted1

# head_take & link_up & ~granted[1] of link 0
disconnect spare_24_nor2_1/A
connect spare_24_nor2_1/A eco_credit0_take_link_n
disconnect spare_24_nor2_1/B
connect spare_24_nor2_1/B eco_credit0_granted1
connect spare_24_nor2_1/Y eco_credit0_take_open

# ~(head_take & link_up & tail_valid + granted < 2) of link 0
disconnect spare_24_oai22_0/A1
connect spare_24_oai22_0/A1 net14142
disconnect spare_24_oai22_0/A2
connect spare_24_oai22_0/A2 _02223_
disconnect spare_24_oai22_0/B1
connect spare_24_oai22_0/B1 eco_credit0_take_open
disconnect spare_24_oai22_0/B2
connect spare_24_oai22_0/B2 eco_credit0_take_open
connect spare_24_oai22_0/Y eco_credit0_freed_n

# ~credit_next of link 0, the slot freed by head_take counted free
disconnect spare_25_and2_0/A
connect spare_25_and2_0/A _13657_
disconnect spare_25_and2_0/B
connect spare_25_and2_0/B eco_credit0_freed_n
connect spare_25_and2_0/Y eco_credit0_next_new_n

# ~(head_take & link_up) of link 1
disconnect spare_25_nand2_1/A
connect spare_25_nand2_1/A _13172_
disconnect spare_25_nand2_1/B
connect spare_25_nand2_1/B _08523_
connect spare_25_nand2_1/Y eco_credit1_take_link_n

# granted[1] of link 1
disconnect spare_24_inv_1/A
connect spare_24_inv_1/A _04250_
connect spare_24_inv_1/Y eco_credit1_granted1

# head_take & link_up & ~granted[1] of link 1
disconnect spare_24_nor2_0/A
connect spare_24_nor2_0/A eco_credit1_take_link_n
disconnect spare_24_nor2_0/B
connect spare_24_nor2_0/B eco_credit1_granted1
connect spare_24_nor2_0/Y eco_credit1_take_open

# ~(head_take & link_up & tail_valid + granted < 2) of link 1
disconnect spare_25_oai22_0/A1
connect spare_25_oai22_0/A1 _00146_
disconnect spare_25_oai22_0/A2
connect spare_25_oai22_0/A2 _02430_
disconnect spare_25_oai22_0/B1
connect spare_25_oai22_0/B1 eco_credit1_take_open
disconnect spare_25_oai22_0/B2
connect spare_25_oai22_0/B2 eco_credit1_take_open
connect spare_25_oai22_0/Y eco_credit1_freed_n

# ~credit_next of link 1, the slot freed by head_take counted free
disconnect spare_24_and2_0/A
connect spare_24_and2_0/A _13166_
disconnect spare_24_and2_0/B
connect spare_24_and2_0/B eco_credit1_freed_n
connect spare_24_and2_0/Y eco_credit1_next_new_n

# head_take of link 2 (the arbiter's grant)
disconnect spare_25_inv_1/A
connect spare_25_inv_1/A _12698_
connect spare_25_inv_1/Y eco_credit2_take

# ~granted[0] of link 2
disconnect spare_26_inv_1/A
connect spare_26_inv_1/A _12685_
connect spare_26_inv_1/Y eco_credit2_granted0_n

# ~granted[1] of link 2
disconnect spare_25_inv_0/A
connect spare_25_inv_0/A _12687_
connect spare_25_inv_0/Y eco_credit2_granted1_n

# ~(head_take & link_up) of link 2
disconnect spare_24_nand2_0/A
connect spare_24_nand2_0/A eco_credit2_take
disconnect spare_24_nand2_0/B
connect spare_24_nand2_0/B net11577
connect spare_24_nand2_0/Y eco_credit2_take_link_n

# granted[1] of link 2
disconnect spare_25_inv_strong_0/A
connect spare_25_inv_strong_0/A eco_credit2_granted1_n
connect spare_25_inv_strong_0/Y eco_credit2_granted1

# head_take & link_up & ~granted[1] of link 2
disconnect spare_26_nor2_1/A
connect spare_26_nor2_1/A eco_credit2_take_link_n
disconnect spare_26_nor2_1/B
connect spare_26_nor2_1/B eco_credit2_granted1
connect spare_26_nor2_1/Y eco_credit2_take_open

# ~(head_take & link_up & tail_valid + granted < 2) of link 2
disconnect spare_28_oai22_0/A1
connect spare_28_oai22_0/A1 _00140_
disconnect spare_28_oai22_0/A2
connect spare_28_oai22_0/A2 eco_credit2_granted0_n
disconnect spare_28_oai22_0/B1
connect spare_28_oai22_0/B1 eco_credit2_take_open
disconnect spare_28_oai22_0/B2
connect spare_28_oai22_0/B2 eco_credit2_take_open
connect spare_28_oai22_0/Y eco_credit2_freed_n

# ~credit_next of link 2 before the change
disconnect spare_28_inv_0/A
connect spare_28_inv_0/A _12684_
connect spare_28_inv_0/Y eco_credit2_next_n

# credit_next of link 2, the slot freed by head_take counted free
disconnect spare_26_nand2_0/A
connect spare_26_nand2_0/A eco_credit2_next_n
disconnect spare_26_nand2_0/B
connect spare_26_nand2_0/B eco_credit2_freed_n
connect spare_26_nand2_0/Y eco_credit2_next_new

# ~granted[1] of link 3 (QN of a copy of the register)
disconnect spare_26_flop_0/D
connect spare_26_flop_0/D _08254_
connect spare_26_flop_0/QN eco_credit3_granted1_n
# scan: after u_response_collector.link\[2\].u_skid.tail_data\[41\]$_DFFE_PP_, ahead of u_response_collector.link\[1\].u_skid.tail_data\[28\]$_DFFE_PP_ (13.0 um)
disconnect spare_26_flop_0/SE
connect spare_26_flop_0/SE net16228
disconnect spare_26_flop_0/SI
connect spare_26_flop_0/SI _02575_
disconnect u_response_collector.link\[1\].u_skid.tail_data\[28\]$_DFFE_PP_/SI
connect u_response_collector.link\[1\].u_skid.tail_data\[28\]$_DFFE_PP_/SI eco_credit3_granted1_n

# ~(head_take & link_up) of link 3
disconnect spare_27_nand2_0/A
connect spare_27_nand2_0/A _12122_
disconnect spare_27_nand2_0/B
connect spare_27_nand2_0/B _08540_
connect spare_27_nand2_0/Y eco_credit3_take_link_n

# granted[1] of link 3
disconnect spare_26_inv_strong_0/A
connect spare_26_inv_strong_0/A eco_credit3_granted1_n
connect spare_26_inv_strong_0/Y eco_credit3_granted1

# head_take & link_up & ~granted[1] of link 3
disconnect spare_26_nor2_0/A
connect spare_26_nor2_0/A eco_credit3_take_link_n
disconnect spare_26_nor2_0/B
connect spare_26_nor2_0/B eco_credit3_granted1
connect spare_26_nor2_0/Y eco_credit3_take_open

# ~(head_take & link_up & tail_valid + granted < 2) of link 3
disconnect spare_26_oai22_0/A1
connect spare_26_oai22_0/A1 net14128
disconnect spare_26_oai22_0/A2
connect spare_26_oai22_0/A2 _02844_
disconnect spare_26_oai22_0/B1
connect spare_26_oai22_0/B1 eco_credit3_take_open
disconnect spare_26_oai22_0/B2
connect spare_26_oai22_0/B2 eco_credit3_take_open
connect spare_26_oai22_0/Y eco_credit3_freed_n

# ~credit_next of link 3 before the change
disconnect spare_26_inv_0/A
connect spare_26_inv_0/A _12114_
connect spare_26_inv_0/Y eco_credit3_next_n

# credit_next of link 3, the slot freed by head_take counted free
disconnect spare_26_nand2_1/A
connect spare_26_nand2_1/A eco_credit3_next_n
disconnect spare_26_nand2_1/B
connect spare_26_nand2_1/B eco_credit3_freed_n
connect spare_26_nand2_1/Y eco_credit3_next_new

# head_take of link 4
disconnect spare_10_and2_0/A
connect spare_10_and2_0/A _11637_
disconnect spare_10_and2_0/B
connect spare_10_and2_0/B _11626_
connect spare_10_and2_0/Y eco_credit4_take

# ~(head_take & link_up) of link 4
disconnect spare_16_nand2_0/A
connect spare_16_nand2_0/A eco_credit4_take
disconnect spare_16_nand2_0/B
connect spare_16_nand2_0/B _08548_
connect spare_16_nand2_0/Y eco_credit4_take_link_n

# granted[1] of link 4
disconnect spare_10_inv_1/A
connect spare_10_inv_1/A _04252_
connect spare_10_inv_1/Y eco_credit4_granted1

# head_take & link_up & ~granted[1] of link 4
disconnect spare_16_nor2_0/A
connect spare_16_nor2_0/A eco_credit4_take_link_n
disconnect spare_16_nor2_0/B
connect spare_16_nor2_0/B eco_credit4_granted1
connect spare_16_nor2_0/Y eco_credit4_take_open

# ~(head_take & link_up & tail_valid + granted < 2) of link 4
disconnect spare_10_oai22_0/A1
connect spare_10_oai22_0/A1 net14125
disconnect spare_10_oai22_0/A2
connect spare_10_oai22_0/A2 _03051_
disconnect spare_10_oai22_0/B1
connect spare_10_oai22_0/B1 eco_credit4_take_open
disconnect spare_10_oai22_0/B2
connect spare_10_oai22_0/B2 eco_credit4_take_open
connect spare_10_oai22_0/Y eco_credit4_freed_n

# ~credit_next of link 4, the slot freed by head_take counted free
disconnect spare_16_and2_0/A
connect spare_16_and2_0/A _11631_
disconnect spare_16_and2_0/B
connect spare_16_and2_0/B eco_credit4_freed_n
connect spare_16_and2_0/Y eco_credit4_next_new_n

# head_take of link 5 (the arbiter's grant)
disconnect spare_5_inv_strong_0/A
connect spare_5_inv_strong_0/A _11073_
connect spare_5_inv_strong_0/Y eco_credit5_take

# ~(head_take & link_up) of link 5
disconnect spare_10_nand2_1/A
connect spare_10_nand2_1/A eco_credit5_take
disconnect spare_10_nand2_1/B
connect spare_10_nand2_1/B _08532_
connect spare_10_nand2_1/Y eco_credit5_take_link_n

# granted[1] of link 5
disconnect spare_10_inv_0/A
connect spare_10_inv_0/A _04255_
connect spare_10_inv_0/Y eco_credit5_granted1

# head_take & link_up & ~granted[1] of link 5
disconnect spare_10_nor2_1/A
connect spare_10_nor2_1/A eco_credit5_take_link_n
disconnect spare_10_nor2_1/B
connect spare_10_nor2_1/B eco_credit5_granted1
connect spare_10_nor2_1/Y eco_credit5_take_open

# ~(head_take & link_up & tail_valid + granted < 2) of link 5
disconnect spare_5_oai22_0/A1
connect spare_5_oai22_0/A1 _00125_
disconnect spare_5_oai22_0/A2
connect spare_5_oai22_0/A2 _03258_
disconnect spare_5_oai22_0/B1
connect spare_5_oai22_0/B1 eco_credit5_take_open
disconnect spare_5_oai22_0/B2
connect spare_5_oai22_0/B2 eco_credit5_take_open
connect spare_5_oai22_0/Y eco_credit5_freed_n

# ~credit_next of link 5, the slot freed by head_take counted free
disconnect spare_5_and2_0/A
connect spare_5_and2_0/A _11064_
disconnect spare_5_and2_0/B
connect spare_5_and2_0/B eco_credit5_freed_n
connect spare_5_and2_0/Y eco_credit5_next_new_n

# ~granted[0] of link 6
disconnect spare_4_inv_strong_0/A
connect spare_4_inv_strong_0/A _10458_
connect spare_4_inv_strong_0/Y eco_credit6_granted0_n

# ~(head_take & link_up) of link 6
disconnect spare_4_nand2_1/A
connect spare_4_nand2_1/A _10468_
disconnect spare_4_nand2_1/B
connect spare_4_nand2_1/B net11576
connect spare_4_nand2_1/Y eco_credit6_take_link_n

# granted[1] of link 6
disconnect spare_4_inv_1/A
connect spare_4_inv_1/A _04253_
connect spare_4_inv_1/Y eco_credit6_granted1

# head_take & link_up & ~granted[1] of link 6
disconnect spare_4_nor2_1/A
connect spare_4_nor2_1/A eco_credit6_take_link_n
disconnect spare_4_nor2_1/B
connect spare_4_nor2_1/B eco_credit6_granted1
connect spare_4_nor2_1/Y eco_credit6_take_open

# ~(head_take & link_up & tail_valid + granted < 2) of link 6
disconnect spare_4_oai22_0/A1
connect spare_4_oai22_0/A1 _00120_
disconnect spare_4_oai22_0/A2
connect spare_4_oai22_0/A2 eco_credit6_granted0_n
disconnect spare_4_oai22_0/B1
connect spare_4_oai22_0/B1 eco_credit6_take_open
disconnect spare_4_oai22_0/B2
connect spare_4_oai22_0/B2 eco_credit6_take_open
connect spare_4_oai22_0/Y eco_credit6_freed_n

# ~credit_next of link 6, the slot freed by head_take counted free
disconnect spare_4_and2_0/A
connect spare_4_and2_0/A _10462_
disconnect spare_4_and2_0/B
connect spare_4_and2_0/B eco_credit6_freed_n
connect spare_4_and2_0/Y eco_credit6_next_new_n

# head_take of link 7 (the arbiter's grant)
disconnect spare_3_inv_1/A
connect spare_3_inv_1/A _09972_
connect spare_3_inv_1/Y eco_credit7_take

# ~tail_valid of link 7
disconnect spare_3_inv_0/A
connect spare_3_inv_0/A _09927_
connect spare_3_inv_0/Y eco_credit7_tail_n

# ~granted[0] of link 7
disconnect spare_3_inv_strong_0/A
connect spare_3_inv_strong_0/A _09928_
connect spare_3_inv_strong_0/Y eco_credit7_granted0_n

# ~granted[1] of link 7
disconnect spare_4_inv_0/A
connect spare_4_inv_0/A _09930_
connect spare_4_inv_0/Y eco_credit7_granted1_n

# ~(head_take & link_up) of link 7
disconnect spare_4_nand2_0/A
connect spare_4_nand2_0/A eco_credit7_take
disconnect spare_4_nand2_0/B
connect spare_4_nand2_0/B _08556_
connect spare_4_nand2_0/Y eco_credit7_take_link_n

# granted[1] of link 7
disconnect spare_5_inv_0/A
connect spare_5_inv_0/A eco_credit7_granted1_n
connect spare_5_inv_0/Y eco_credit7_granted1

# head_take & link_up & ~granted[1] of link 7
disconnect spare_4_nor2_0/A
connect spare_4_nor2_0/A eco_credit7_take_link_n
disconnect spare_4_nor2_0/B
connect spare_4_nor2_0/B eco_credit7_granted1
connect spare_4_nor2_0/Y eco_credit7_take_open

# ~(head_take & link_up & tail_valid + granted < 2) of link 7
disconnect spare_3_oai22_0/A1
connect spare_3_oai22_0/A1 eco_credit7_tail_n
disconnect spare_3_oai22_0/A2
connect spare_3_oai22_0/A2 eco_credit7_granted0_n
disconnect spare_3_oai22_0/B1
connect spare_3_oai22_0/B1 eco_credit7_take_open
disconnect spare_3_oai22_0/B2
connect spare_3_oai22_0/B2 eco_credit7_take_open
connect spare_3_oai22_0/Y eco_credit7_freed_n

# ~credit_next of link 7, the slot freed by head_take counted free
disconnect spare_3_and2_0/A
connect spare_3_and2_0/A _09931_
disconnect spare_3_and2_0/B
connect spare_3_and2_0/B eco_credit7_freed_n
connect spare_3_and2_0/Y eco_credit7_next_new_n

# registers moved to the new logic
disconnect u_csr_registers.cross_rdata\[0\]$_SDFFCE_PP0P_/D
connect u_csr_registers.cross_rdata\[0\]$_SDFFCE_PP0P_/D eco_drain_rdata0_new
disconnect u_csr_registers.cross_rdata\[1\]$_SDFFCE_PP0P_/D
connect u_csr_registers.cross_rdata\[1\]$_SDFFCE_PP0P_/D eco_drain_rdata1_new
disconnect u_csr_registers.cross_rdata\[8\]$_SDFFCE_PP0P_/D
connect u_csr_registers.cross_rdata\[8\]$_SDFFCE_PP0P_/D eco_drain_rdata8_new
disconnect u_ingress.req_ready$_SDFF_PP0_/D
connect u_ingress.req_ready$_SDFF_PP0_/D eco_drain_ready_new

# loads of _13657_ moved to eco_credit0_next_new_n
disconnect _29661_/B
connect _29661_/B eco_credit0_next_new_n
disconnect _29662_/A1
connect _29662_/A1 eco_credit0_next_new_n
disconnect _39702_/B
connect _39702_/B eco_credit0_next_new_n

# loads of _13166_ moved to eco_credit1_next_new_n
disconnect _28966_/A
connect _28966_/A eco_credit1_next_new_n
disconnect _39716_/A
connect _39716_/A eco_credit1_next_new_n
disconnect _39720_/B
connect _39720_/B eco_credit1_next_new_n

# loads of _12684_ moved to eco_credit2_next_new
disconnect _28280_/B
connect _28280_/B eco_credit2_next_new
disconnect _28282_/A1
connect _28282_/A1 eco_credit2_next_new
disconnect _39734_/B
connect _39734_/B eco_credit2_next_new

# loads of _12114_ moved to eco_credit3_next_new
disconnect _27499_/A
connect _27499_/A eco_credit3_next_new
disconnect _39744_/B
connect _39744_/B eco_credit3_next_new
disconnect _39747_/B
connect _39747_/B eco_credit3_next_new

# loads of _11631_ moved to eco_credit4_next_new_n
disconnect _26807_/B
connect _26807_/B eco_credit4_next_new_n
disconnect _26808_/A1
connect _26808_/A1 eco_credit4_next_new_n
disconnect _39759_/B
connect _39759_/B eco_credit4_next_new_n

# loads of _11064_ moved to eco_credit5_next_new_n
disconnect _26033_/B
connect _26033_/B eco_credit5_next_new_n
disconnect _26034_/A1
connect _26034_/A1 eco_credit5_next_new_n
disconnect _39771_/B
connect _39771_/B eco_credit5_next_new_n

# loads of _10462_ moved to eco_credit6_next_new_n
disconnect _25224_/B
connect _25224_/B eco_credit6_next_new_n
disconnect _39785_/B
connect _39785_/B eco_credit6_next_new_n
disconnect _39788_/B
connect _39788_/B eco_credit6_next_new_n

# loads of _09931_ moved to eco_credit7_next_new_n
disconnect _24486_/B
connect _24486_/B eco_credit7_next_new_n
disconnect _39800_/B
connect _39800_/B eco_credit7_next_new_n
disconnect _39803_/B
connect _39803_/B eco_credit7_next_new_n
