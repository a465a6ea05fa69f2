# Vote tile with the wider peak suppression, as an ECO on the routed tile
include = "signoff/vote_tile.limits.toml"
design = "designs/vote_tile_eco.json"
patience = 2

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# The ECO keeps the outline, the pins and their order, and every memory where it stands. The
# exceptions are the cells that the frozen check lists as removed or moved on the ECO database.
[frozen]
start = "build/vote_tile/6_final.def"
keep = ["outline", "pins", "pin_order", "placement"]
except = [
  # Registers of the fourth peak group, removed
  "u_peak_sort.out_count*24*$_DFF_P_", "u_peak_sort.out_count*25*$_DFF_P_",
  "u_peak_sort.out_count*26*$_DFF_P_", "u_peak_sort.out_count*27*$_DFF_P_",
  "u_peak_sort.out_count*28*$_DFF_P_", "u_peak_sort.out_count*29*$_DFF_P_",
  "u_peak_sort.out_count*30*$_DFF_P_", "u_peak_sort.out_count*31*$_DFF_P_",
  "u_peak_sort.out_distance*24*$_DFF_P_", "u_peak_sort.out_distance*25*$_DFF_P_",
  "u_peak_sort.out_distance*26*$_DFF_P_", "u_peak_sort.out_distance*27*$_DFF_P_",
  "u_peak_sort.out_distance*28*$_DFF_P_", "u_peak_sort.out_distance*29*$_DFF_P_",
  "u_peak_sort.out_distance*30*$_DFF_P_", "u_peak_sort.out_distance*31*$_DFF_P_",
  "u_peak_sort.out_valid*3*$_SDFF_PP0_", "u_peak_test.candidate_count*24*$_SDFF_PP0_",
  "u_peak_test.candidate_count*25*$_SDFF_PP0_", "u_peak_test.candidate_count*26*$_SDFF_PP0_",
  "u_peak_test.candidate_count*27*$_SDFF_PP0_", "u_peak_test.candidate_count*28*$_SDFF_PP0_",
  "u_peak_test.candidate_count*29*$_SDFF_PP0_", "u_peak_test.candidate_count*30*$_SDFF_PP0_",
  "u_peak_test.candidate_count*31*$_SDFF_PP0_", "u_peak_test.candidate_distance*10*$_DFF_P__2605",
  "u_peak_test.candidate_distance*17*$_DFF_P__2604",
  "u_peak_test.candidate_distance*1*$_DFF_P__2603",
  "u_peak_test.candidate_distance*24*$_SDFF_PP0_", "u_peak_test.candidate_distance*25*$_SDFF_PP0_",
  "u_peak_test.candidate_distance*26*$_SDFF_PP0_", "u_peak_test.candidate_distance*27*$_DFF_P_",
  "u_peak_test.candidate_distance*28*$_DFF_P_", "u_peak_test.candidate_distance*29*$_DFF_P_",
  "u_peak_test.candidate_distance*30*$_DFF_P_", "u_peak_test.candidate_distance*31*$_DFF_P_",
  "u_peak_test.candidate_valid*3*$_SDFF_PP0_",
  # Gates of the old peak test, removed or swept
  "_37557_", "_37560_", "_37561_", "_37562_", "_37563_", "_37564_", "_37565_", "_37566_",
  "_37567_", "_40800_", "_48097_", "_48100_", "_48101_", "_48103_", "_48104_", "_48105_",
  "_48106_", "_48107_", "_48108_", "_48178_", "_48179_", "_48180_", "_48181_", "_48182_",
  "_48183_", "_48187_", "_48242_", "_48243_", "_48244_", "_48245_", "_48246_", "_48247_",
  "_48251_", "_48307_", "_48308_", "_48309_", "_48310_", "_48311_", "_48312_", "_48313_",
  "_48314_", "_48355_", "_48356_", "_48357_", "_48358_", "_48359_", "_48360_", "_48361_",
  "_48362_", "_48376_", "_53597_", "_53598_", "_53599_", "_53600_", "_53601_", "_53602_",
  "_53615_", "_53616_", "_53618_", "_53619_", "_53620_", "_53633_", "_53634_", "_53635_",
  "_53636_", "_53637_", "_53638_", "_53641_", "_53642_", "_53663_", "_53666_", "_53680_",
  "_53739_", "_53740_", "_53741_", "_53782_", "_53783_", "_53784_", "_53785_", "_53786_",
  "_53787_", "_53788_", "_53789_", "_53790_", "_53791_", "_53792_", "_53793_", "_53794_",
  "_53795_", "_53796_", "_53797_", "_53854_", "_53855_", "_53856_", "_53857_", "_53858_",
  "_53859_", "_53860_", "_53861_", "_53862_", "_53863_", "_53864_", "_53865_", "_53866_",
  "_53867_", "_53868_", "_53869_", "_57522_", "_57665_", "_57666_", "_57667_", "_57668_",
  "_57669_", "_57670_", "_57671_", "_57672_", "_57673_", "_57674_", "_57675_", "_57676_",
  "_57677_", "_57678_", "_57679_", "_57680_", "_57824_", "_57825_", "_57826_", "_57827_",
  "_57828_", "_57829_", "_57830_", "_57831_", "_60771_", "_60772_", "_60773_", "_60776_",
  "_60779_", "_60781_", "_60782_", "_60784_", "_60786_", "_60788_", "_60790_", "_60792_",
  "_60794_", "_60796_", "_60814_", "_60815_", "_60816_", "_60818_", "_60820_", "_60821_",
  "_60844_", "_60845_", "_60846_", "_60847_", "_60848_", "_60849_", "_60850_", "_60851_",
  "_60852_", "_60853_", "_60854_", "_60856_", "_60857_", "_60859_", "_60861_", "_60863_",
  "_60865_", "_60867_", "_60869_", "_60871_", "_63302_", "_63303_", "_63304_", "_63305_",
  "_63307_", "rebuffer1802", "rebuffer1803", "rebuffer1805", "rebuffer1806", "rebuffer1807",
  "rebuffer1808", "rebuffer1938", "rebuffer2058", "rebuffer3687", "rebuffer4175", "rebuffer4188",
  "rebuffer4189", "remap2777", "remap2789", "remap2790", "remap2791", "remap2797", "remap2798",
  "remap2799", "remap2804", "remap2805", "remap2809", "remap2818", "remap2819", "remap2820",
  "remap2899", "remap2900", "remap2941", "remap2942", "remap2943", "remap3047", "remap3048",
  "remap3052", "remap3128", "remap3129", "remap3130", "remap3131", "remap3726", "remap3727",
  "remap3741", "remap3742", "remap3809", "remap3810", "remap3859",
  # Frozen cells that the repair's legalization moved beside new cells
  "_40298_", "_57703_", "_57704_", "_58611_", "_60588_", "_60689_", "_60690_", "_60691_",
  "_60692_", "_60693_", "_60747_", "_60770_", "_60775_", "_60777_", "_60791_", "_60793_",
  "_60838_", "_60905_", "_60956_", "_61007_", "rebuffer1552"
]
reason = "the patch removes the registers of the fourth peak group and 221 gates of the old peak test that lost their loads, and the repair legalizes 21 frozen cells one to 13 sites aside, in their rows, to make room for new cells. Each cell is named as the check lists it. A bus bit stands between stars, which match its brackets with or without escapes and let through no other bit of that register. No memory, port or pin is excepted."

# The specification's bound on the change: under 5% of the frozen tile's 38,446 placed cells. An instance
# counts as changed when it is added, removed, resized or moved. Kept instances that only have a pin on a
# new net (mostly register inputs behind the new cones, and inputs moved to ties) are given in the record.
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 38446"
max = 5.0

[[mode]]
name = "func"
sdc = ["constraints/vote_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vote_tile.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement, and the ECO's new scan flops join the chains the same way"

# Partition budgets: 0.7 ns outside the tile on every port, 30% of the period in scan shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
