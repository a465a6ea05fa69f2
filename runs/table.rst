Runs
====

Each row is one run of a partition's flow, or one sign-off run of its result. Setup and hold are the
worst slack over both modes at the slow and the fast corner: the router's own figure for a flow
run, the sign-off's after its own extraction for a sign-off run. Overflow is that of global routing
beyond the raw tracks. DRC counts the detailed router's markers, or for a sign-off run the deck's
markers outside the rules that stock blocks break too. Area is that of the cells and memories and
its share of the core. The records named in the last column give the paths, causes and fixes.

====  ==========  ==========================  ========  ========  =========  ===========  =====  ============  ==========================
Run   Level       Stage reached               WNS (ps)  TNS (ps)  Hold (ps)  Overflow     DRC    Area (um2)    Record
====  ==========  ==========================  ========  ========  =========  ===========  =====  ============  ==========================
1     vote_tile   4_cts, RVT tree             -25.1     -3369     +5.6       .            .      8,379 (61%)   ``vote_tile_clock_tree``
2     vote_tile   6_final, GDS, views         +12.8     0         +14.3      0            0      8,407 (61%)   ``vote_tile_route``
3     vote_tile   sign-off of run 2: FAIL     +17.5     0         +12.7      .            0      8,407 (61%)   ``vote_tile_signoff``
4     vote_tile   5_2_route, not closed       .         .         .          0            1,383  .             ``vote_tile_route``
5     vote_tile   5_2_route, not closed       .         .         .          0            417    .             ``vote_tile_route``
6     vote_tile   6_final, GDS, views         +10.6     0         +13.8      0            0      8,354 (57%)   ``vote_tile_route``
7     vote_tile   sign-off of run 6: FAIL     +16.0     0         +12.3      .            0      8,294 (57%)   ``vote_tile_signoff``
8     verifier    5_1_grt, failed             +1.5      0         +10.0      224,268      .      13,193 (59%)  ``verifier_floorplan``
9     verifier    3_place, route trial        0.0       0         -10.1      39% of die   .      .             ``verifier_floorplan``
10    verifier    6_final, not closed         +19.2     0         +13.8      0            6      13,137 (58%)  ``verifier_route``
11    verifier    6_final, GDS, views         +19.0     0         +11.0      0            0      13,046 (58%)  ``verifier_route``
12    verifier    6_final, GDS, views         +17.9     0         +11.7      0            0      13,099 (55%)  ``verifier_route``
13    verifier    sign-off of run 12: FAIL    +17.5     0         +11.2      .            0      13,030 (55%)  ``verifier_signoff``
14    top         5_1_grt, failed             .         .         .          446,901      .      .             ``top_route``
15    top         6_final, GDS, merged        -2445.5   -4890.9   +10.5      0            0      .             ``top_route``
16    top         6_final, GDS, merged        -2437.4   -4874.7   +12.6      0            0      84,207 (57%)  ``top_route``
17    top         sign-off of run 16: FAIL    +1.7      0         +12.0      .            .      3,480         ``top_signoff``
18    top         6_final, GDS, merged        +83.9     0         +16.0      0            0      89,300 (57%)  ``top_route``
19    top         sign-off of run 18, no DRC  +79.1     0         +14.3      .            .      3,468         ``top_signoff``
20    top         3_place, scan joined        -279.9    .         .          .            .      .             ``top_route``
21    top         6_final, GDS, merged        +48.5     0         +12.7      0            0      .             ``flat_timing``
22    verifier    6_final, output buffers     +10.5     0         +11.9      0            0      13,150 (55%)  ``verifier_signoff``
23    top         6_final, GDS, dense mesh    +40.8     0         +10.2      0            0      89,314 (57%)  ``top_route``
24    verifier    sign-off of run 22, layout  +13.6     0         +11.2      .            0      13,081 (55%)  ``verifier_signoff``
25    top         DRC of run 23: clean        .         .         .          .            0      .             ``top_signoff``
26    verifier    sign-off of run 22: PASS    +13.6     0         +11.2      .            0      13,081 (55%)  ``verifier_signoff``
27    vote_tile   sign-off: PASS              +16.0     0         +12.3      .            0      8,293 (57%)   ``vote_tile_signoff``
28    top         sign-off of run 23: OPEN    +46.8     0         +9.5       .            0      3,482         ``top_signoff``
29    vote_tile   ECO, clean rebuild          +10.6     0         +13.8      0            0      .             ``vote_tile_eco``
30    vote_tile   ECO, ties shared            +10.6     0         +13.7      0            0      .             ``vote_tile_eco``
31    vote_tile   6_final, hold budget trial  +12.3     0         +13.2      0            0      .             ``hold_budgets``
32    verifier    6_final, hold budget trial  +24.6     0         +11.6      0            0      .             ``hold_budgets``
33    top         6_final, hold budget trial  +50.1     0         +10.3      0            0      .             ``hold_budgets``
34    verifier    3_place, two-bin sums       +22.1     0         +13.6      .            .      .             design review T1
35    vote_tile   release sign-off: PASS      +16.0     0         +12.3      .            0      8,293 (56%)   ``release_1_0``
36    verifier    release sign-off: PASS      +33.1     0         +13.2      .            0      12,994 (54%)  ``release_1_0``
37    vote_tile   release ECO sign-off: FAIL  +14.8     0         +12.8      .            0      8,355 (57%)   ``release_1_0``
38    top         6_final, BUFx24 long nets   +39.6     0         +14.4      0            0      .             ``release_1_0``
39    vote_tile   ECO sign-off: PASS          +14.8     0         +12.8      .            0      8,355 (57%)   ``vote_tile_eco``
40    top         release sign-off: OPEN      +49.2     0         +14.5      .            0      3,493         ``release_1_0``
41    top         ECO tile sign-off: OPEN     +49.2     0         +14.5      .            0      3,493         ``release_1_0``
42    vote_tile   release bars: PASS          +16.0     0         +12.3      .            0      8,293 (56%)   ``release_1_0``
43    verifier    release bars: PASS          +33.1     0         +13.2      .            0      12,994 (54%)  ``release_1_0``
44    vote_tile   ECO, release bars: PASS     +14.8     0         +12.8      .            0      8,355 (57%)   ``release_1_0``
45    top         release bars: FAIL          +49.2     0         +14.5      .            0      3,493         ``release_1_0``
46    top         ECO tile, release: FAIL     +49.2     0         +14.5      .            0      3,493         ``release_1_0``
47    top         run 45, electrical only     .         .         .          .            .      .             ``top_repeaters``
48    top         6_final, planned long nets  +39.0     0         +14.4      0            0      .             ``top_repeaters``
49    top         run 48, electrical only     .         .         .          .            .      .             ``top_repeaters``
50    top         run 48, slack only          +49.1     0         +14.5      .            .      .             ``top_repeaters``
51    vote_tile   run 42 again, slack only    +16.0     0         +12.3      .            .      .             ``hold_release_1_1``
52    verifier    run 43 again, slack only    +33.1     0         +13.2      .            .      .             ``hold_release_1_1``
53    top         run 45 again, slack only    +49.2     0         +14.5      .            .      .             ``hold_release_1_1``
54    top         6_final, margins, budgets   +50.2     0         +8.8       0            0      .             ``hold_release_1_1``
55    all         timing groups, aligned top  +12.8     0         +4.6       .            .      .             ``hold_release_1_1``
56    all         timing groups, flat: FAIL   -1.7      -1.7      +3.5       .            .      .             ``hold_release_1_1``
57    top         timing groups, flat: PASS   +5.4      0         +5.9       .            .      .             ``hold_release_1_1``
58    all         6_final with spares, ECO    +11.9     0         +3.9       0            0      .             ``hold_release_1_1``
59    vote_tile   recording build: PASS       +19.2     0         +3.9       .            0      6,023 (41%)   ``release_1_1``
60    verifier    recording build: FAIL       +47.5     0         +3.4       .            0      7,334 (31%)   ``release_1_1``
61    vote_tile   ECO, recording: PASS        +11.9     0         +3.9       .            0      6,090 (41%)   ``release_1_1``
62    top         recording build: FAIL       +44.4     0         -3.7       .            0      3,348         ``release_1_1``
63    top         ECO tile, recording: FAIL   +44.4     0         -7.3       .            0      3,348         ``release_1_1``
64    top         timing groups, new margins  +27.0     0         +15.6      .            .      .             ``release_1_1``
65    top         whole run of run 64: FAIL   +27.0     0         +15.6      .            0      3,354         ``release_1_1``
66    top         run 64 final stage: stop    .         .         .          .            .      .             ``release_1_1_closing``
67    top         alignment on run 64's tree  .         .         .          .            .      .             ``release_1_1_closing``
68    verifier    no x4: slack, power PASS    +31.8     0         +4.2       .            .      .             ``release_1_1_closing``
69    top         setup margin 35: flat FAIL  .         .         .          .            .      .             ``release_1_1_closing``
70    top         margin 45: groups PASS      +34.5     0         +2.1       .            .      .             ``release_1_1_closing``
71    all         no x4 at all: tile power    +15.5     0         +5.2       .            .      .             ``release_1_1_closing``
72    all         x4 swapped at grt: PASS     +17.5     0         +3.9       .            .      .             ``release_1_1_closing``
73    top         final stage, bad budget     .         .         .          .            .      .             ``release_1_1_closing``
74    vote_tile   2nd recording: PASS         +17.5     0         +3.9       .            0      6,020 (41%)   ``release_1_1``
75    verifier    2nd recording: PASS         +31.8     0         +4.2       .            0      7,295 (31%)   ``release_1_1``
76    vote_tile   ECO, 2nd recording: PASS    +17.3     0         +0.4       .            0      6,090 (41%)   ``release_1_1``
77    top         2nd recording: OPEN         +52.5     0         +16.6      .            0      3,356         ``release_1_1``
78    top         ECO tile, 2nd rec.: OPEN    +52.5     0         +16.3      .            0      3,356         ``release_1_1``
79    vote_tile   release build: PASS         +17.5     0         +3.9       .            0      6,020 (41%)   ``release_1_1``
80    verifier    release build: PASS         +31.8     0         +4.2       .            0      7,295 (31%)   ``release_1_1``
81    vote_tile   ECO, release build: PASS    +17.3     0         +0.4       .            0      6,090 (41%)   ``release_1_1``
82    top         release build: FAIL (mut.)  +52.5     0         +16.6      .            0      3,356         ``release_1_1``
83    top         ECO tile, release: FAIL     +52.5     0         +16.3      .            0      3,356         ``release_1_1``
84    top         sign-off extraction         +45.8     0         +8.6       .            .      .             ``release_1_2``
85    top         checks H10 to H13           +57.4     0         +7.4       .            .      .             ``release_1_2``
86    top         SLVT stages, routed trim    +27.6     0         +1.5       .            .      .             ``release_1_2``
87    top         LVT stages, window -3..+2   +56.3     0         +3.0       .            .      .             ``release_1_2``
88    top         margins 7 and 3 ps          +58.7     0         +4.5       .            .      .             ``release_1_2``
89    top         setup margin 15 ps          +41.5     0         +6.0       .            .      .             ``release_1_2``
90    top         pin hold left to routing    +50.2     0         +3.2       .            .      .             ``release_1_2``
91    top         alignment, bad lead: stop   .         .         .          .            .      .             ``release_1_2``
92    top         alignment, bad window stop  .         .         .          .            .      .             ``release_1_2``
93    top         tile target -18 ps          +48.8     0         +3.7       .            .      .             ``release_1_2``
94    top         spare reach 50 um: stop     .         .         .          .            .      .             ``release_1_2``
98    top         after review H15 to H18      +23.5     0         +3.4       .            .      .             ``release_1_2``
99    top         trim, bad window: stop      .         .         .          .            .      .             ``release_1_2``
100   top         rounds short: stop          .         .         .          .            .      .             ``release_1_2``
101   vote_tile   recording 1.2: PASS         +17.5     0         +3.9       .            0      6,020 (41%)   ``release_1_2``
102   verifier    recording 1.2: PASS         +31.8     0         +4.2       .            0      7,295 (31%)   ``release_1_2``
103   vote_tile   ECO, recording 1.2: PASS    +17.3     0         +0.4       .            0      6,090 (41%)   ``release_1_2``
104   top         recording 1.2: OPEN         +21.9     0         +3.3       .            0      3,309         ``release_1_2``
105   top         ECO tile, rec. 1.2: OPEN    +21.9     0         +3.5       .            0      3,309         ``release_1_2``
106   top         verifier lead 60/40: stop   .         .         .          .            .      .             ``release_1_2``
107   top         tree without x16f: stop     .         .         .          .            .      .             ``release_1_2``
108   top         both: stop                  .         .         .          .            .      .             ``release_1_2``
109   vote_tile   release 1.2: PASS           +17.5     0         +3.9       .            0      6,020 (41%)   ``release_1_2``
110   verifier    release 1.2: PASS           +31.8     0         +4.2       .            0      7,295 (31%)   ``release_1_2``
111   vote_tile   ECO, release 1.2: PASS      +17.3     0         +0.4       .            0      6,090 (41%)   ``release_1_2``
112   top         release 1.2: FAIL (open)    +21.9     0         +3.3       .            0      3,309         ``release_1_2``
113   top         ECO tile, rel. 1.2: FAIL    +21.9     0         +3.5       .            0      3,309         ``release_1_2``
114   top         targets -21/-13: trim stop  .         .         .          .            .      .             ``release_1_3``
115   top         targets +12/-4: trim stop   .         .         .          .            .      .             ``release_1_3``
116   top         port RTL: align stop        .         .         .          .            .      .             ``release_1_3``
117   top         lead 60/90: trim stop       .         .         .          .            .      .             ``release_1_3``
118   top         whole stages: 6_final       +25.8     0         +3.7       0            0      .             ``release_1_3``
119   vote_tile   sign-off 1.3: FAIL goals    +28.6     0         +4.0       .            0      .             ``release_1_3``
120   verifier    sign-off 1.3: FAIL goals    +39.2     0         +4.3       .            0      .             ``release_1_3``
121   vote_tile   ECO, 1.3: FAIL goals        +17.3     0         +4.0       .            0      .             ``release_1_3``
122   top         sign-off 1.3: not ended     +25.9     0         +3.8       .            .      .             ``release_1_3``
123   vote_tile   release 1.2 again: power    .         .         .          .            .      .             ``release_1_3``
124   vote_tile   no check derate: 6_final    .         .         .          .            .      .             ``release_1_3``
125   vote_tile   no spare move: 4_cts        .         .         .          .            .      .             ``release_1_3``
126   vote_tile   no early limits: 4_cts      .         .         .          .            .      .             ``release_1_3``
127   vote_tile   no timing tree: 6_final     +12.3     0         +5.3       0            0      .             ``release_1_3``
128   verifier    frozen core: 6_final        +29.3     0         +5.1       0            0      .             ``release_1_3``
129   verifier    sign-off: FAIL row left     +40.8     0         +4.1       .            0      .             ``release_1_3``
130   vote_tile   ECO: stopped, clock slew    .         .         .          .            .      .             ``release_1_3``
131   vote_tile   ECO nearest leaves: final   +1.5      0         +4.3       0            0      .             ``release_1_3``
132   top         second layout: 6_final      +58.0     0         +3.2       0            0      .             ``release_1_3``
133   verifier    sign-off 1.3: PASS          +40.8     0         +4.1       .            0      .             ``release_1_3``
134   vote_tile   sign-off 1.3: PASS          +19.4     0         +6.3       .            0      .             ``release_1_3``
135   vote_tile   ECO, 1.3: PASS              +10.7     0         +6.3       .            0      .             ``release_1_3``
136   top         sign-off: FAIL, stale row   +57.4     0         +3.2       .            0      .             ``release_1_3``
137   top         ECO: FAIL, stale row        +57.4     0         +3.5       .            0      .             ``release_1_3``
138   top         sign-off 1.3: OPEN mutants  +57.4     0         +3.2       .            0      .             ``release_1_3``
139   top         ECO, 1.3: OPEN mutants      +57.4     0         +3.5       .            0      .             ``release_1_3``
140   vote_tile   no check derate: 6_final    +11.7     0         +5.3       0            0      .             ``release_1_3``
141   vote_tile   no limit repair: 6_final    +18.7     0         +5.8       0            0      .             ``release_1_3``
142   vote_tile   no spare move: 6_final      +23.0     0         +5.4       0            0      .             ``release_1_3``
143   verifier    single wide swing: 6_final  +26.6     0         +5.8       .            .      .             ``release_1_4``
144   verifier    second search: stopped grt  .         .         .          .            .      .             ``release_1_4``
145   verifier    release 1.4 RTL: 6_final    +27.7     0         +5.5       0            0      .             ``release_1_4``
146   top         release 1.4: 6_final        +52.5     0         +3.2       0            0      .             ``release_1_4``
147   verifier    sign-off: PASS, superseded  +33.8     0         +2.0       .            0      .             ``release_1_4``
148   top         sign-off: stopped           .         .         .          .            .      .             ``release_1_4``
149   top         ECO: stopped                .         .         .          .            .      .             ``release_1_4``
150   verifier    sign-off: not ended         .         .         .          .            .      .             ``release_1_4``
151   vote_tile   sign-off 1.4: PASS          +19.4     0         +6.3       .            0      .             ``release_1_4``
152   verifier    sign-off 1.4: PASS          +33.8     0         +2.0       .            0      .             ``release_1_4``
153   vote_tile   ECO, 1.4: PASS              +10.7     0         +6.3       .            0      .             ``release_1_4``
154   top         sign-off 1.4: OPEN          +51.0     0         +2.6       .            0      .             ``release_1_4``
155   top         ECO, 1.4: OPEN              +51.0     0         +2.6       .            0      .             ``release_1_4``
156   verifier    centroid, p0/4: stopped     .         .         .          .            .      .             ``release_1_5``
157   verifier    M = 31 stop: stopped        .         .         .          .            .      .             ``release_1_5``
158   verifier    release 1.5 RTL: 6_final    +24.6     0         +5.6       0            0      .             ``release_1_5``
159   top         release 1.5: 6_final        +47.1     0         +3.4       0            0      .             ``release_1_5``
160   vote_tile   sign-off: PASS, superseded  +19.4     0         +6.3       .            0      .             ``release_1_5``
161   verifier    sign-off: FAIL (mutants)    .         .         .          .            0      .             ``release_1_5``
162   vote_tile   ECO: PASS, superseded       +10.7     0         +6.3       .            0      .             ``release_1_5``
163   top         sign-off: stopped           .         .         .          .            .      .             ``release_1_5``
164   top         ECO: stopped                .         .         .          .            .      .             ``release_1_5``
165   vote_tile   sign-off: PASS, superseded  +19.4     0         +6.3       .            0      .             ``release_1_5``
166   verifier    sign-off: PASS, superseded  +48.8     0         +4.7       .            0      .             ``release_1_5``
167   vote_tile   ECO: PASS, superseded       +10.7     0         +6.3       .            0      .             ``release_1_5``
168   top         sign-off: OPEN, superseded  +51.7     0         +3.1       .            0      .             ``release_1_5``
169   top         ECO: stopped                .         .         .          .            .      .             ``release_1_5``
170   vote_tile   sign-off: stopped           .         .         .          .            .      .             ``release_1_5``
171   verifier    sign-off: stopped           .         .         .          .            .      .             ``release_1_5``
172   vote_tile   ECO: stopped                .         .         .          .            .      .             ``release_1_5``
173   top         sign-off: not started       .         .         .          .            .      .             ``release_1_5``
174   top         ECO: not started            .         .         .          .            .      .             ``release_1_5``
175   verifier    release 1.5 RTL: 6_final    +26.8     0         +5.3       0            0      .             ``release_1_5``
176   top         release 1.5: 6_final        +22.6     0         +3.4       0            0      .             ``release_1_5``
177   vote_tile   sign-off 1.5: PASS          +19.4     0         +6.3       .            0      .             ``release_1_5``
178   verifier    sign-off 1.5: FAIL          +33.4     0         +3.8       .            0      .             ``release_1_5``
179   vote_tile   ECO, 1.5: PASS              +10.7     0         +6.3       .            0      .             ``release_1_5``
180   top         sign-off 1.5: FAIL          +22.8     0         +3.3       .            0      .             ``release_1_5``
181   top         ECO, 1.5: not ended         .         .         .          .            .      .             ``release_1_5``
182   vote_tile   held ports: final stop      .         .         .          0            0      .             ``release_1_6``
183   vote_tile   held ports: 6_final         .         .         .          0            0      .             ``release_1_6``
184   vote_tile   ECO on run 183              .         .         .          0            0      .             ``release_1_6``
185   verifier    release 1.6 RTL: 6_final    +7.0      0         +5.3       0            0      .             ``release_1_6``
186   top         place: stitch stop          .         .         .          .            .      .             ``release_1_6``
187   top         place: port check stop      .         .         .          .            .      .             ``release_1_6``
188   top         route: strong drive stop    .         .         .          .            .      .             ``release_1_6``
189   vote_tile   sign-off of 183: stopped    +4.1      .         .          .            .      .             ``release_1_6``
190   vote_tile   ECO of 184: FAIL            -2.5      .         .          .            .      .             ``release_1_6``
191   verifier    sign-off of 185: stopped    .         .         .          .            .      .             ``release_1_6``
192   vote_tile   sized ports: 6_final        +8.6      0         +5.3       0            0      .             ``release_1_6``
193   vote_tile   ECO on run 192: final       +6.2      0         +5.3       0            0      .             ``release_1_6``
194   verifier    sized ports: 6_final        +19.1     0         +6.1       0            0      .             ``release_1_6``
195   top         6_final: input stop         +37.5     0         +3.5       0            0      .             ``release_1_6``
196   top         padded inputs: 6_final      +37.5     0         +3.5       0            0      .             ``release_1_6``
197   vote_tile   sign-off 1.6: FAIL goal     +17.5     0         +4.2       .            0      .             ``release_1_6``
198   verifier    sign-off 1.6: FAIL goal     +27.4     0         +3.4       .            0      .             ``release_1_6``
199   vote_tile   ECO, 1.6: PASS              +12.3     0         +4.2       .            0      .             ``release_1_6``
200   vote_tile   sign-off 1.6: OPEN          +17.5     0         +4.2       .            0      .             ``release_1_6``
201   verifier    sign-off 1.6: OPEN          +27.4     0         +3.4       .            0      .             ``release_1_6``
202   top         sign-off 1.6: OPEN          +45.5     0         +3.6       .            0      .             ``release_1_6``
203   top         ECO, 1.6: OPEN              +45.5     0         +3.6       .            0      .             ``release_1_6``
95    top         final stage, budgets 15/30  .         .         .          .            .      .             ``h10_input_check``
96    top         final stage, tile 35: stop  .         .         .          .            .      .             ``h10_input_check``
97    top         final stage: input stop     .         .         .          .            .      .             ``h10_input_check``
====  ==========  ==========================  ========  ========  =========  ===========  =====  ============  ==========================

Runs 1 to 3 and 8 to 11 are on the RTL as it stood before the changes that landed during this work
(among them ``VOTE_LANES`` = 3 and outlines sized for the scan flops), runs 4 to 7, 12, 13 and 22
on the RTL after them. Run 9 was placed and routed globally without a clock tree, and its overflow
is the share of the die that asked for more tracks than detailed routing can fill.

The level ``top`` is ``eggplant_fpd``, whose area counts the partitions' blocks; a sign-off row gives
the top's own cell area. Run 14 used the partitions' placed views. Runs 15 and 16 carry the
router's figure for ``rst_n`` into the register clock's reset synchronizer in ``shift``, which
sign-off does not time against the 1 ns bound (run 17); it went once the port had a buffer.

Runs 20 and 21 rebuilt the top after its RTL connected the partitions' scan outputs to its ports.
At placement the repair stopped early on the sequencer's path from ``phase`` to ``hold_count``
(-279.9 ps); the repair after the clock tree closed it. Flat timing on run 21 passed in both modes
(+14.4 ps setup at SS, +11.7 ps hold at FF).

Runs 29 and 30 are the suppression ECO on the routed tile of run 6: run 29 rebuilt the first ECO
from an empty folder and gave the same database, and run 30 shares its ties and holds the frozen
nets through repair. Runs 31 to 33 rebuilt every level with minimum input delays on the
partitions' ports and a top clock tree balanced to the new views. Only the verifier's budget was
taken, because the tile's frozen database carries the ECO. Run 34 placed the verifier with the
two-bin sums of design review row S7, which were not taken (row T1). Slack and hold in rows 29 to
34 are the router's own figures.

Runs 35 to 39 belong to the release build. Run 37 failed its mutants alone (25 of 30), and run 39
is the same ECO database judged again once the frame ``wrap_tie`` caught two more. Run 38 is the
top after its route stage began driving nets over 150 um from a BUFx24, with the router's own
figures. Runs 40 and 41 judge it with the frozen tile and with the ECO tile; both are open on
their mutants alone.

Runs 42 to 46 are the release build of commit ``45557fb``, one call of ``make signoff`` from an
empty folder with every run at the release bars. Every recorded figure came out as in runs 35 to
41. Runs 45 and 46 fail on their mutants alone, whose survivors are proved unreachable.

Run 48 rebuilt the top's route stage with drivers and repeaters planned from the rows in place of
run 38's BUFx24 on every net over 150 um, with the router's own figures. Runs 47 and 49 are the
sign-off's electrical group alone, on the release layout of run 45 and on run 48, and run 50 its
slack group alone on run 48.

Runs 51 to 58 cut the hold padding at its causes for release 1.1. Runs 51 to 53 are the sign-off's
slack group alone on release 1.0 built again from its commit, whose endpoints the router's estimates
were compared with. Run 54 is the router's own figure of the top with the new margins and budgets.
Runs 55 to 57 are the sign-off's timing groups (slack, electrical, clocks, sdc, constrained) on the
builds with the aligned top: run 55 of the tile and the top, run 56 of both partitions with the
budgets of 20 and 35 ps, where flat timing missed setup by 1.7 ps, and run 57 of the top with its
20 ps setup margin, where flat timing passed. Run 58 is every level with spare cells and the ECO
built on the new tile, with the ECO's sign-off slack group and its frozen check (4.14% changed).

Runs 59 to 63 are the recording build of release 1.1, one call of ``make signoff`` from an empty folder
at commit ``c44837a``. The tile and the ECO tile pass; the verifier fails its power goal, and both tops
fail hold, a port buffer, their levels and their power goals. Run 64 is the top built again with the
margins and port buffers that followed, judged by the sign-off's timing groups alone, and run 65 is its whole run, which failed only its
levels, power goal and record, since no run of the partitions stood beside it.

Runs 66 to 73 close the open items of the recording build: the verifier's power, the alignment of
each partition, the final stage's balance check and the top's spare reach (``release_1_1_closing``).
Runs 68 to 72 were judged by the sign-off's slack, electrical and power groups (and clocks, sdc and
constrained at the top) and by the project's flat timing, not by whole runs. Run 68's figures are
the verifier's, run 70's the top's sign-off slack, and runs 71 and 72 the tile's.

Runs 74 to 78 are the second recording build of release 1.1, one call of ``make signoff`` from an
empty folder at commit ``bb1b129``. The tile, the verifier and the ECO tile pass; both tops are open
on their mutants alone, the ``tool:`` rows of release 1.0.

Runs 79 to 83 are the release build of release 1.1, one call of ``make signoff`` at the release bars
from an empty folder at commit ``986ac1d``. Every recorded figure came out as in runs 74 to 78; the
tops fail on their mutants alone, as release 1.0's did.

Runs 95 to 97 are the top's final stage alone on release 1.1's top (run 77's layout), with the input
check that counts the change as the partitions' budgets do (design review, row H10). It passes with
budgets of 15 and 30 ps, stops at every tile with a tile budget of 35 ps, and stops at tile 1 and
the verifier with the constraints' 20 and 35 ps.

Runs 84 to 94 and 98 to 100 change the top's flow on release 1.1's partitions (``release_1_2``). Their setup and
hold are the sign-off's slack group where it ran (runs 84, 85, 87 and 90) and the final stage's report
on the sign-off's extraction otherwise. Runs 91, 92, 94, 99 and 100 are checks seen to stop on bad settings.

Runs 101 to 105 are the recording build of release 1.2, one call of ``make signoff`` from an empty
folder at commit ``8d520ef``. The tile, the verifier and the ECO tile pass; both tops are open on their
mutants alone, and stand 0.087 mW over release 1.2's power goals, which came after the build. Runs 106
to 108 are the attempts on the top's power, none of which reached a routed top.

Runs 109 to 113 are the release build of release 1.2, one call of ``make signoff`` at the release bars
from an empty folder at commit ``97a2a1d``. Every recorded figure came out as in runs 101 to 105; the
tops fail on their mutants and their power goals, the two rows that stay open.

Runs 114 to 126 belong to release 1.3 (``release_1_3``). Its layouts were built stage by stage in one
build folder, not from an empty folder. Runs 119 to 121 are whole sign-off runs, which fail on their goals alone;
run 122, the top's, had passed every group up to gate-level simulation and had not ended when the release
landed. Runs 123 to 126 are tile layouts made to find where the tile's clock power went.

Runs 127 to 142 are release 1.3's second layout, again built stage by stage in one build folder: the
frozen outlines, the tile's tree built without the data paths and the ECO's nearest clock leaves. Runs
133 to 139 are its whole sign-off runs; runs 136 and 137 read the tops' power rows that the pending
list no longer has, and runs 138 and 139 are the same tops judged again. Runs 140 to 142 are tile probes,
each without one of release 1.3's flow changes.

Runs 143 to 150 belong to release 1.4 (``release_1_4``): the verifier's layouts of the period rule's
attempts and of its final RTL, built stage by stage in release 1.3's build folder, and the top's layout
on it. Runs 147 to 150 are whole sign-off runs that a change of the bench superseded or stopped, or
that the machine's stop ended. Runs 151 to 155 are the release build of release 1.4, one call of
``make signoff`` from an empty folder at commit ``91b7294``, whose layouts give the final figures of
runs 127, 131, 145 and 146.

Runs 156 to 181 belong to release 1.5 (``release_1_5``): the verifier's layouts of the centroid rule's
versions and of its final RTL, built stage by stage in release 1.4's build folder, and the top's layouts on
them. Runs 160 to 174 are whole sign-off runs that a change of the bench or of the verifier superseded or
stopped: in run 161 the verifier failed on its mutants, frames for its survivors joined ``test=periods``
twice, and runs 170 to 174 stopped when CI's floorplan check found run 158's verifier over its starting
utilization. Runs 177 to 181 are the whole sign-off runs of the release, one call of
``make -k -j4 signoff`` at commit ``376718c`` (the tops with the pending list of ``2ed903f``) on the layouts of runs 127, 131, 175 and 176.

Runs 182 to 203 belong to release 1.6 (``release_1_6``), built from an empty build folder stage by stage:
the layouts that held the port buffers (runs 182 to 188, and the sign-off runs 189 to 191 that a change
of the flow stopped), the layouts that also size them and pad the top's early partition inputs (runs
192 to 196), and the whole sign-off runs 197 to 203. Runs 197 and 198 read the pending list before its
power rows; runs 200 and 201 are the same layouts judged again with them.

