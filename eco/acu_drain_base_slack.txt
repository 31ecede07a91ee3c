# Setup and hold slack in ps at SS, func mode, of the base top (release 1.1's
# layout), overall and at the loads of each net that the change of af120ff
# touches. Written by make top-metal-change (flow/metal_change_timing.tcl,
# session func SS base) in run 50, copied here unchanged below this comment;
# eco/map_drain.py --slack reads the setup lines.
base func SS setup wns_ps 23.5 tns_ps 0.0
base func SS hold wns_ps 34.9 tns_ps 0.0
base func SS setup net _00188_ loads 2 slack_ps 630.3
base func SS hold net _00188_ loads 2 slack_ps 40.3
base func SS setup net _00187_ loads 3 slack_ps 676.3
base func SS hold net _00187_ loads 3 slack_ps 38.8
base func SS setup net _08346_ loads 1 slack_ps 209.6
base func SS hold net _08346_ loads 1 slack_ps 160.8
base func SS setup net _04018_ loads 3 slack_ps 787.7
base func SS hold net _04018_ loads 3 slack_ps 46.2
base func SS setup net _08219_ loads 1 slack_ps 220.6
base func SS hold net _08219_ loads 1 slack_ps 133.2
base func SS setup net _00481_ loads 2 slack_ps 770.6
base func SS hold net _00481_ loads 2 slack_ps 42.0
base func SS setup net _18287_ loads 2 slack_ps 751.8
base func SS hold net _18287_ loads 2 slack_ps 154.4
base func SS setup net _16163_ loads 2 slack_ps 556.3
base func SS hold net _16163_ loads 2 slack_ps 188.9
base func SS setup net _00001_ loads 4 slack_ps 157.4
base func SS hold net _00001_ loads 4 slack_ps 52.7
base func SS setup net _15951_ loads 4 slack_ps 185.8
base func SS hold net _15951_ loads 4 slack_ps 138.0
base func SS setup net _15944_ loads 2 slack_ps 185.3
base func SS hold net _15944_ loads 2 slack_ps 132.0
base func SS setup net _16160_ loads 13 slack_ps 630.3
base func SS hold net _16160_ loads 13 slack_ps 143.4
base func SS setup net _18378_ loads 2 slack_ps 926.1
base func SS hold net _18378_ loads 2 slack_ps 107.1
base func SS setup net _09148_ loads 6 slack_ps 572.8
base func SS hold net _09148_ loads 6 slack_ps 181.1
base func SS setup net _00547_ loads 4 slack_ps 749.1
base func SS hold net _00547_ loads 4 slack_ps 50.1
base func SS setup net _06895_ loads 1 slack_ps 177.3
base func SS hold net _06895_ loads 1 slack_ps 113.0
base func SS setup net _16171_ loads 6 slack_ps 691.9
base func SS hold net _16171_ loads 6 slack_ps 144.2
base func SS setup net _06894_ loads 1 slack_ps 222.3
base func SS hold net _06894_ loads 1 slack_ps 82.1
base func SS setup net _08343_ loads 1 slack_ps 141.4
base func SS hold net _08343_ loads 1 slack_ps 108.4
base func SS setup net net10341 loads 2 slack_ps 75.2
base func SS hold net net10341 loads 2 slack_ps 258.6
base func SS setup net _08639_ loads 1 slack_ps 245.8
base func SS hold net _08639_ loads 1 slack_ps 174.9
base func SS setup net _04033_ loads 2 slack_ps 156.7
base func SS hold net _04033_ loads 2 slack_ps 41.0
base func SS setup net _01418_ loads 3 slack_ps 448.0
base func SS hold net _01418_ loads 3 slack_ps 39.6
base func SS setup net _08619_ loads 1 slack_ps 319.7
base func SS hold net _08619_ loads 1 slack_ps 254.1
base func SS setup net _08615_ loads 1 slack_ps 323.7
base func SS hold net _08615_ loads 1 slack_ps 247.5
base func SS setup net _08611_ loads 1 slack_ps 329.2
base func SS hold net _08611_ loads 1 slack_ps 251.3
base func SS setup net _08607_ loads 1 slack_ps 326.5
base func SS hold net _08607_ loads 1 slack_ps 269.8
base func SS setup net _08634_ loads 1 slack_ps 316.8
base func SS hold net _08634_ loads 1 slack_ps 261.0
base func SS setup net _08624_ loads 1 slack_ps 355.5
base func SS hold net _08624_ loads 1 slack_ps 244.9
base func SS setup net _08628_ loads 1 slack_ps 338.7
base func SS hold net _08628_ loads 1 slack_ps 236.3
base func SS setup net _08632_ loads 1 slack_ps 326.1
base func SS hold net _08632_ loads 1 slack_ps 239.7
base func SS setup net _00073_ loads 3 slack_ps 245.8
base func SS hold net _00073_ loads 3 slack_ps 46.3
base func SS setup net _08584_ loads 2 slack_ps 445.7
base func SS hold net _08584_ loads 2 slack_ps 110.6
base func SS setup net net18116 loads 1 slack_ps 476.0
base func SS hold net net18116 loads 1 slack_ps 177.9
base func SS setup net net17059 loads 1 slack_ps 521.9
base func SS hold net net17059 loads 1 slack_ps 104.4
base func SS setup net _00166_ loads 6 slack_ps 445.6
base func SS hold net _00166_ loads 6 slack_ps 52.0
base func SS setup net _15589_ loads 5 slack_ps 800.5
base func SS hold net _15589_ loads 5 slack_ps 135.1
base func SS setup net net10835 loads 7 slack_ps 551.5
base func SS hold net net10835 loads 7 slack_ps 297.9
base func SS setup net _06887_ loads 1 slack_ps 197.1
base func SS hold net _06887_ loads 1 slack_ps 94.1
base func SS setup net _13656_ loads 2 slack_ps 794.2
base func SS hold net _13656_ loads 2 slack_ps 135.4
base func SS setup net _13660_ loads 2 slack_ps 112.7
base func SS hold net _13660_ loads 2 slack_ps 240.8
base func SS setup net _08515_ loads 2 slack_ps 118.2
base func SS hold net _08515_ loads 2 slack_ps 140.5
base func SS setup net net14142 loads 26 slack_ps 728.8
base func SS hold net net14142 loads 26 slack_ps 241.5
base func SS setup net _02223_ loads 3 slack_ps 740.2
base func SS hold net _02223_ loads 3 slack_ps 50.8
base func SS setup net _13657_ loads 3 slack_ps 623.0
base func SS hold net _13657_ loads 3 slack_ps 135.4
base func SS setup net _13172_ loads 4 slack_ps 38.8
base func SS hold net _13172_ loads 4 slack_ps 238.7
base func SS setup net _08523_ loads 2 slack_ps 119.2
base func SS hold net _08523_ loads 2 slack_ps 132.2
base func SS setup net _04250_ loads 2 slack_ps 774.6
base func SS hold net _04250_ loads 2 slack_ps 47.3
base func SS setup net _00146_ loads 3 slack_ps 479.2
base func SS hold net _00146_ loads 3 slack_ps 40.6
base func SS setup net _02430_ loads 3 slack_ps 717.9
base func SS hold net _02430_ loads 3 slack_ps 51.2
base func SS setup net _13166_ loads 3 slack_ps 674.6
base func SS hold net _13166_ loads 3 slack_ps 137.9
base func SS setup net _12698_ loads 2 slack_ps 55.9
base func SS hold net _12698_ loads 2 slack_ps 198.2
base func SS setup net _12685_ loads 2 slack_ps 781.8
base func SS hold net _12685_ loads 2 slack_ps 161.7
base func SS setup net _12687_ loads 2 slack_ps 778.0
base func SS hold net _12687_ loads 2 slack_ps 139.0
base func SS setup net net11577 loads 2 slack_ps 731.1
base func SS hold net net11577 loads 2 slack_ps 149.7
base func SS setup net _00140_ loads 5 slack_ps 584.7
base func SS hold net _00140_ loads 5 slack_ps 47.4
base func SS setup net _12684_ loads 3 slack_ps 731.1
base func SS hold net _12684_ loads 3 slack_ps 115.4
base func SS setup net _08254_ loads 1 slack_ps 173.6
base func SS hold net _08254_ loads 1 slack_ps 126.7
base func SS setup net _02575_ loads 3 slack_ps 912.4
base func SS hold net _02575_ loads 3 slack_ps 54.4
base func SS setup net _12122_ loads 4 slack_ps 112.8
base func SS hold net _12122_ loads 4 slack_ps 287.3
base func SS setup net _08540_ loads 3 slack_ps 178.4
base func SS hold net _08540_ loads 3 slack_ps 124.3
base func SS setup net net14128 loads 36 slack_ps 593.0
base func SS hold net net14128 loads 36 slack_ps 276.9
base func SS setup net _02844_ loads 5 slack_ps 688.9
base func SS hold net _02844_ loads 5 slack_ps 61.8
base func SS setup net _12114_ loads 3 slack_ps 596.9
base func SS hold net _12114_ loads 3 slack_ps 140.5
base func SS setup net _11637_ loads 2 slack_ps 46.5
base func SS hold net _11637_ loads 2 slack_ps 316.4
base func SS setup net _11626_ loads 1 slack_ps 709.8
base func SS hold net _11626_ loads 1 slack_ps 184.0
base func SS setup net _08548_ loads 2 slack_ps 163.5
base func SS hold net _08548_ loads 2 slack_ps 133.9
base func SS setup net _04252_ loads 3 slack_ps 795.0
base func SS hold net _04252_ loads 3 slack_ps 48.5
base func SS setup net net14125 loads 30 slack_ps 660.2
base func SS hold net net14125 loads 30 slack_ps 301.8
base func SS setup net _03051_ loads 3 slack_ps 749.6
base func SS hold net _03051_ loads 3 slack_ps 42.5
base func SS setup net _11631_ loads 3 slack_ps 625.4
base func SS hold net _11631_ loads 3 slack_ps 125.0
base func SS setup net _11073_ loads 2 slack_ps 101.6
base func SS hold net _11073_ loads 2 slack_ps 193.6
base func SS setup net _08532_ loads 2 slack_ps 58.3
base func SS hold net _08532_ loads 2 slack_ps 135.7
base func SS setup net _04255_ loads 3 slack_ps 802.7
base func SS hold net _04255_ loads 3 slack_ps 49.2
base func SS setup net _00125_ loads 11 slack_ps 508.2
base func SS hold net _00125_ loads 11 slack_ps 74.8
base func SS setup net _03258_ loads 3 slack_ps 750.4
base func SS hold net _03258_ loads 3 slack_ps 48.0
base func SS setup net _11064_ loads 3 slack_ps 612.4
base func SS hold net _11064_ loads 3 slack_ps 132.1
base func SS setup net _10458_ loads 3 slack_ps 604.8
base func SS hold net _10458_ loads 3 slack_ps 196.6
base func SS setup net _10468_ loads 2 slack_ps 179.0
base func SS hold net _10468_ loads 2 slack_ps 214.5
base func SS setup net net11576 loads 1 slack_ps 598.6
base func SS hold net net11576 loads 1 slack_ps 176.6
base func SS setup net _04253_ loads 3 slack_ps 653.5
base func SS hold net _04253_ loads 3 slack_ps 61.5
base func SS setup net _00120_ loads 3 slack_ps 439.8
base func SS hold net _00120_ loads 3 slack_ps 48.6
base func SS setup net _10462_ loads 3 slack_ps 546.3
base func SS hold net _10462_ loads 3 slack_ps 162.3
base func SS setup net _09972_ loads 2 slack_ps 90.0
base func SS hold net _09972_ loads 2 slack_ps 222.3
base func SS setup net _09927_ loads 3 slack_ps 383.9
base func SS hold net _09927_ loads 3 slack_ps 175.8
base func SS setup net _09928_ loads 2 slack_ps 653.0
base func SS hold net _09928_ loads 2 slack_ps 179.3
base func SS setup net _09930_ loads 2 slack_ps 700.1
base func SS hold net _09930_ loads 2 slack_ps 145.0
base func SS setup net _08556_ loads 2 slack_ps 142.0
base func SS hold net _08556_ loads 2 slack_ps 187.5
base func SS setup net _09931_ loads 3 slack_ps 529.1
base func SS hold net _09931_ loads 3 slack_ps 145.0
