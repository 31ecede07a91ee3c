VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 113400 137160 ) ;
ROW ROW_0 asap7sc7p5t 108 540 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 810 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 108 1080 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 108 1350 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 108 1620 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 108 1890 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 108 2160 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 108 2430 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 108 2700 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 108 2970 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 108 3240 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 108 3510 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 108 3780 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 108 4050 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 108 4320 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 108 4590 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 108 4860 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 108 5130 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 108 5400 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 108 5670 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 108 5940 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 108 6210 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 108 6480 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 108 6750 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 108 7020 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 108 7290 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 108 7560 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 108 7830 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 108 8100 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 108 8370 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 108 8640 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 108 8910 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 108 9180 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 108 9450 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 108 9720 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 108 9990 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 108 10260 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 108 10530 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 108 10800 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 108 11070 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 108 11340 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 108 11610 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 108 11880 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 108 12150 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 108 12420 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 108 12690 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 108 12960 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 108 13230 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 108 13500 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 108 13770 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 108 14040 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 108 14310 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 108 14580 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 108 14850 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 108 15120 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 108 15390 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 108 15660 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 108 15930 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 108 16200 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 108 16470 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 108 16740 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 108 17010 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 108 17280 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 108 17550 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 108 17820 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 108 18090 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 108 18360 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 108 18630 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 108 18900 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 108 19170 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 108 19440 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 108 19710 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 108 19980 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 108 20250 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 108 20520 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 108 20790 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 108 21060 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 108 21330 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 108 21600 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 108 21870 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 108 22140 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 108 22410 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 108 22680 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 108 22950 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 108 23220 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 108 23490 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 108 23760 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 108 24030 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 108 24300 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 108 24570 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 108 24840 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 108 25110 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 108 25380 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 108 25650 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 108 25920 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 108 26190 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 108 26460 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 108 26730 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 108 27000 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 108 27270 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 108 27540 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 108 27810 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 108 28080 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 108 28350 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 108 28620 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 108 28890 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 108 29160 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 108 29430 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 108 29700 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 108 29970 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 108 30240 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 108 30510 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 108 30780 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 108 31050 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 108 31320 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 108 31590 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 108 31860 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 108 32130 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 108 32400 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 108 32670 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 108 32940 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 108 33210 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 108 33480 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 108 33750 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 108 34020 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 108 34290 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 108 34560 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 108 34830 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 108 35100 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 108 35370 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 108 35640 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 108 35910 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 108 36180 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 108 36450 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 108 36720 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 108 36990 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 108 37260 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 108 37530 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 108 37800 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 108 38070 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 108 38340 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 108 38610 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 108 38880 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 108 39150 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 108 39420 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 108 39690 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 108 39960 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 108 40230 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 108 40500 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 108 40770 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 108 41040 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 108 41310 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 108 41580 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 108 41850 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 108 42120 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 108 42390 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 108 42660 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 108 42930 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 108 43200 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 108 43470 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 108 43740 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 108 44010 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 108 44280 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 108 44550 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 108 44820 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 108 45090 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 108 45360 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 108 45630 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 108 45900 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 108 46170 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 108 46440 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 108 46710 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 108 46980 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 108 47250 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 108 47520 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 108 47790 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 108 48060 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 108 48330 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 108 48600 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 108 48870 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 108 49140 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 108 49410 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 108 49680 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 108 49950 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 108 50220 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 108 50490 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 108 50760 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 108 51030 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 108 51300 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 108 51570 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 108 51840 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 108 52110 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 108 52380 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 108 52650 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 108 52920 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 108 53190 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 108 53460 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 108 53730 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 108 54000 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 108 54270 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 108 54540 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 108 54810 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 108 55080 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 108 55350 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 108 55620 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 108 55890 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 108 56160 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 108 56430 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 108 56700 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 108 56970 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 108 57240 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 108 57510 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 108 57780 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 108 58050 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 108 58320 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 108 58590 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 108 58860 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 108 59130 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 108 59400 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 108 59670 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 108 59940 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 108 60210 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 108 60480 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 108 60750 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 108 61020 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 108 61290 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 108 61560 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 108 61830 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 108 62100 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 108 62370 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 108 62640 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 108 62910 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 108 63180 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 108 63450 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 108 63720 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 108 63990 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 108 64260 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 108 64530 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 108 64800 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 108 65070 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 108 65340 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 108 65610 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 108 65880 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 108 66150 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 108 66420 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 108 66690 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 108 66960 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 108 67230 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 108 67500 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 108 67770 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 108 68040 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 108 68310 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 108 68580 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 108 68850 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 108 69120 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 108 69390 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 108 69660 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 108 69930 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 108 70200 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 108 70470 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 108 70740 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 108 71010 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 108 71280 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 108 71550 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 108 71820 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 108 72090 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 108 72360 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 108 72630 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 108 72900 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 108 73170 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 108 73440 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 108 73710 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 108 73980 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 108 74250 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 108 74520 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 108 74790 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 108 75060 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 108 75330 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 108 75600 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 108 75870 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 108 76140 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 108 76410 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 108 76680 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 108 76950 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 108 77220 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 108 77490 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 108 77760 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 108 78030 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 108 78300 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 108 78570 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 108 78840 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 108 79110 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 108 79380 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 108 79650 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 108 79920 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 108 80190 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 108 80460 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 108 80730 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 108 81000 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 108 81270 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 108 81540 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 108 81810 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 108 82080 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 108 82350 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 108 82620 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 108 82890 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 108 83160 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 108 83430 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 108 83700 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 108 83970 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 108 84240 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 108 84510 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 108 84780 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 108 85050 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 108 85320 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 108 85590 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 108 85860 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 108 86130 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 108 86400 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 108 86670 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 108 86940 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 108 87210 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 108 87480 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 108 87750 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 108 88020 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 108 88290 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 108 88560 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 108 88830 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 108 89100 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 108 89370 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 108 89640 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 108 89910 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 108 90180 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 108 90450 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 108 90720 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 108 90990 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 108 91260 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 108 91530 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 108 91800 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 108 92070 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 108 92340 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 108 92610 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 108 92880 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 108 93150 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 108 93420 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 108 93690 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 108 93960 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 108 94230 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 108 94500 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 108 94770 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 108 95040 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 108 95310 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 108 95580 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 108 95850 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 108 96120 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 108 96390 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 108 96660 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 108 96930 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 108 97200 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 108 97470 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 108 97740 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 108 98010 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 108 98280 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_363 asap7sc7p5t 108 98550 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_364 asap7sc7p5t 108 98820 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_365 asap7sc7p5t 108 99090 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t 108 99360 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t 108 99630 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 108 99900 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 108 100170 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t 108 100440 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t 108 100710 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_372 asap7sc7p5t 108 100980 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_373 asap7sc7p5t 108 101250 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_374 asap7sc7p5t 108 101520 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t 108 101790 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t 108 102060 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_377 asap7sc7p5t 108 102330 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_378 asap7sc7p5t 108 102600 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t 108 102870 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_380 asap7sc7p5t 108 103140 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_381 asap7sc7p5t 108 103410 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_382 asap7sc7p5t 108 103680 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 108 103950 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_384 asap7sc7p5t 108 104220 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_385 asap7sc7p5t 108 104490 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_386 asap7sc7p5t 108 104760 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_387 asap7sc7p5t 108 105030 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_388 asap7sc7p5t 108 105300 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t 108 105570 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_390 asap7sc7p5t 108 105840 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 108 106110 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t 108 106380 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_393 asap7sc7p5t 108 106650 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_394 asap7sc7p5t 108 106920 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_395 asap7sc7p5t 108 107190 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_396 asap7sc7p5t 108 107460 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_397 asap7sc7p5t 108 107730 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_398 asap7sc7p5t 108 108000 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 108 108270 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 108 108540 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_401 asap7sc7p5t 108 108810 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_402 asap7sc7p5t 108 109080 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_403 asap7sc7p5t 108 109350 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_404 asap7sc7p5t 108 109620 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t 108 109890 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_406 asap7sc7p5t 108 110160 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_407 asap7sc7p5t 108 110430 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_408 asap7sc7p5t 108 110700 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_409 asap7sc7p5t 108 110970 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_410 asap7sc7p5t 108 111240 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_411 asap7sc7p5t 108 111510 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_412 asap7sc7p5t 108 111780 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_413 asap7sc7p5t 108 112050 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_414 asap7sc7p5t 108 112320 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_415 asap7sc7p5t 108 112590 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_416 asap7sc7p5t 108 112860 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_417 asap7sc7p5t 108 113130 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_418 asap7sc7p5t 108 113400 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_419 asap7sc7p5t 108 113670 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_420 asap7sc7p5t 108 113940 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_421 asap7sc7p5t 108 114210 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_422 asap7sc7p5t 108 114480 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_423 asap7sc7p5t 108 114750 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_424 asap7sc7p5t 108 115020 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_425 asap7sc7p5t 108 115290 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_426 asap7sc7p5t 108 115560 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_427 asap7sc7p5t 108 115830 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_428 asap7sc7p5t 108 116100 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_429 asap7sc7p5t 108 116370 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_430 asap7sc7p5t 108 116640 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_431 asap7sc7p5t 108 116910 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_432 asap7sc7p5t 108 117180 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_433 asap7sc7p5t 108 117450 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_434 asap7sc7p5t 108 117720 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_435 asap7sc7p5t 108 117990 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_436 asap7sc7p5t 108 118260 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_437 asap7sc7p5t 108 118530 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_438 asap7sc7p5t 108 118800 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_439 asap7sc7p5t 108 119070 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_440 asap7sc7p5t 108 119340 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_441 asap7sc7p5t 108 119610 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_442 asap7sc7p5t 108 119880 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_443 asap7sc7p5t 108 120150 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_444 asap7sc7p5t 108 120420 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_445 asap7sc7p5t 108 120690 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_446 asap7sc7p5t 108 120960 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_447 asap7sc7p5t 108 121230 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_448 asap7sc7p5t 108 121500 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_449 asap7sc7p5t 108 121770 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_450 asap7sc7p5t 108 122040 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_451 asap7sc7p5t 108 122310 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_452 asap7sc7p5t 108 122580 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_453 asap7sc7p5t 108 122850 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_454 asap7sc7p5t 108 123120 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_455 asap7sc7p5t 108 123390 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_456 asap7sc7p5t 108 123660 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_457 asap7sc7p5t 108 123930 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_458 asap7sc7p5t 108 124200 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_459 asap7sc7p5t 108 124470 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_460 asap7sc7p5t 108 124740 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_461 asap7sc7p5t 108 125010 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_462 asap7sc7p5t 108 125280 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_463 asap7sc7p5t 108 125550 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_464 asap7sc7p5t 108 125820 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_465 asap7sc7p5t 108 126090 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_466 asap7sc7p5t 108 126360 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_467 asap7sc7p5t 108 126630 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_468 asap7sc7p5t 108 126900 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_469 asap7sc7p5t 108 127170 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_470 asap7sc7p5t 108 127440 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_471 asap7sc7p5t 108 127710 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_472 asap7sc7p5t 108 127980 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_473 asap7sc7p5t 108 128250 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_474 asap7sc7p5t 108 128520 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_475 asap7sc7p5t 108 128790 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_476 asap7sc7p5t 108 129060 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_477 asap7sc7p5t 108 129330 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_478 asap7sc7p5t 108 129600 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_479 asap7sc7p5t 108 129870 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_480 asap7sc7p5t 108 130140 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_481 asap7sc7p5t 108 130410 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_482 asap7sc7p5t 108 130680 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_483 asap7sc7p5t 108 130950 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_484 asap7sc7p5t 108 131220 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_485 asap7sc7p5t 108 131490 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_486 asap7sc7p5t 108 131760 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_487 asap7sc7p5t 108 132030 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_488 asap7sc7p5t 108 132300 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_489 asap7sc7p5t 108 132570 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_490 asap7sc7p5t 108 132840 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_491 asap7sc7p5t 108 133110 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_492 asap7sc7p5t 108 133380 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_493 asap7sc7p5t 108 133650 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_494 asap7sc7p5t 108 133920 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_495 asap7sc7p5t 108 134190 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_496 asap7sc7p5t 108 134460 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_497 asap7sc7p5t 108 134730 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_498 asap7sc7p5t 108 135000 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_499 asap7sc7p5t 108 135270 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_500 asap7sc7p5t 108 135540 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_501 asap7sc7p5t 108 135810 FS DO 2096 BY 1 STEP 54 0 ;
ROW ROW_502 asap7sc7p5t 108 136080 N DO 2096 BY 1 STEP 54 0 ;
ROW ROW_503 asap7sc7p5t 108 136350 FS DO 2096 BY 1 STEP 54 0 ;
TRACKS X 116 DO 1416 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 1713 STEP 80 LAYER Pad ;
TRACKS X 116 DO 1416 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 1713 STEP 80 LAYER M9 ;
TRACKS X 116 DO 1416 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 1713 STEP 80 LAYER M8 ;
TRACKS X 16 DO 1772 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2143 STEP 64 LAYER M7 ;
TRACKS X 60 DO 2361 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 2143 STEP 64 LAYER M6 ;
TRACKS X 12 DO 2363 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2858 STEP 48 LAYER M5 ;
TRACKS X 45 DO 3149 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2858 STEP 48 LAYER M4 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 3810 STEP 36 LAYER M3 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 508 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 508 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 508 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 508 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 508 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 508 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 507 STEP 270 LAYER M2 ;
TRACKS X 9 DO 3150 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 3810 STEP 36 LAYER M1 ;
COMPONENTS 12 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 40000 4860 ) N ;
    - mixed SDFHx1_ASAP7_75t_L + PLACED ( 40000 5940 ) N ;
    - operands fakeregfile_128x64 + FIXED ( 62100 59520 ) N ;
    - out_buffer BUFx2_ASAP7_75t_L + PLACED ( 40000 9180 ) N ;
    - plain DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 8100 ) N ;
    - records0 fakeram_256x128 + FIXED ( 108 52656 ) N ;
    - records1 fakeram_256x128 + FIXED ( 96572 52656 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 40000 7020 ) N ;
    - tag0 fakeregfile_32x46 + FIXED ( 42500 16224 ) FN ;
    - tag1 fakeregfile_32x46 + FIXED ( 42500 37344 ) FN ;
    - tag2 fakeregfile_32x46 + FIXED ( 64800 16224 ) N ;
    - tag3 fakeregfile_32x46 + FIXED ( 64800 110016 ) N ;
END COMPONENTS
PINS 11 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 50000 137160 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 22000 0 ) N ;
    - mem_clk + NET mem_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 60000 137160 ) N ;
    - mem_req_valid + NET mem_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 62000 137160 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 20000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 40000 137160 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 41000 137160 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 42000 137160 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 43000 137160 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 44000 137160 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 45000 137160 ) N ;
END PINS
NETS 12 ;
    - core_clk ( PIN core_clk ) ( second CLK ) ( first CLK ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( first D ) + USE SIGNAL ;
    - mem_clk ( PIN mem_clk ) ( plain CLK ) ( mixed CLK ) + USE SIGNAL ;
    - mem_req_valid ( PIN mem_req_valid ) ( out_buffer Y ) + USE SIGNAL ;
    - q0 ( second D ) ( plain D ) ( out_buffer A ) ( mixed SI ) ( mixed D ) ( first QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( second SE ) ( mixed SE ) ( first SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( second SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( mixed QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( second QN ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( plain QN ) + USE SIGNAL ;
END NETS
END DESIGN
