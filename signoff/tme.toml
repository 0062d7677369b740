include = "signoff/tme.limits.toml"
design = "design.json"
patience = 3

# A trial layout in another build folder: -D layout=build/NAME
[vars]
layout = "build/tme"

[files]
synth = "$layout/1_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tme_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Scan ports have no function in func; they are held to the tightest core input budget there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# HAND-OFF VIEWS
# Built by make views from the final layout, committed by make views_update
[[rebuilt]]
committed = "views/tme.lef"
built = "$layout/views/tme.lef"

[[rebuilt]]
committed = "views/tme_*.lib"
built = "$layout/views/tme_*.lib"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
    "hdr_data[87]", "hdr_data[94]", "hdr_data[95]", "hdr_data[104]", "hdr_data[105]", "hdr_data[106]",
    "hdr_data[107]", "hdr_data[108]", "hdr_data[109]", "hdr_data[110]", "hdr_data[111]", "hdr_data[125]",
    "hdr_data[126]", "hdr_data[127]", "hdr_data[149]", "hdr_data[150]", "hdr_data[151]", "hdr_data[152]",
    "hdr_data[153]", "hdr_data[154]", "hdr_data[155]", "hdr_data[156]", "hdr_data[157]", "hdr_data[158]",
    "hdr_data[159]", "hdr_data[160]", "hdr_data[161]", "hdr_data[162]", "hdr_data[163]", "hdr_data[164]",
    "hdr_data[165]", "hdr_data[166]", "hdr_data[167]", "hdr_data[168]", "hdr_data[169]", "hdr_data[170]",
    "hdr_data[171]", "hdr_data[172]", "hdr_data[173]", "hdr_data[174]", "hdr_data[175]", "hdr_data[176]",
    "hdr_data[177]", "hdr_data[178]", "hdr_data[179]", "hdr_data[180]", "hdr_data[181]", "hdr_data[182]",
    "hdr_data[183]", "hdr_data[184]", "hdr_data[185]", "hdr_data[186]", "hdr_data[187]", "hdr_data[188]",
    "hdr_data[189]", "hdr_data[190]", "hdr_data[191]", "hdr_data[192]", "hdr_data[193]", "hdr_data[194]",
    "hdr_data[195]", "hdr_data[196]", "hdr_data[197]", "hdr_data[198]", "hdr_data[199]", "hdr_data[200]",
    "hdr_data[201]", "hdr_data[202]", "hdr_data[203]", "hdr_data[204]", "hdr_data[205]", "hdr_data[206]",
    "hdr_data[207]", "hdr_data[208]", "hdr_data[209]", "hdr_data[210]", "hdr_data[211]", "hdr_data[212]",
    "hdr_data[213]", "hdr_data[214]", "hdr_data[215]", "hdr_data[216]", "hdr_data[217]", "hdr_data[218]",
    "hdr_data[219]", "hdr_data[220]", "hdr_data[221]", "hdr_data[222]", "hdr_data[223]", "hdr_data[224]",
    "hdr_data[225]", "hdr_data[226]", "hdr_data[227]", "hdr_data[228]", "hdr_data[229]", "hdr_data[230]",
    "hdr_data[231]", "hdr_data[232]", "hdr_data[233]", "hdr_data[234]", "hdr_data[235]", "hdr_data[236]",
    "hdr_data[237]", "hdr_data[238]", "hdr_data[239]", "hdr_data[240]", "hdr_data[241]", "hdr_data[242]",
    "hdr_data[243]", "hdr_data[244]", "hdr_data[245]", "hdr_data[246]", "hdr_data[247]", "hdr_data[248]",
    "hdr_data[249]", "hdr_data[250]", "hdr_data[251]", "hdr_data[252]", "hdr_data[253]", "hdr_data[254]",
    "hdr_data[255]",
]
reason = "reserved fields of the header descriptor (bits 87, 95:94, 111:104, 127:125, 255:149), which the specification's header table marks as ignored"

[[allow]]
what = "unread_input"
names = [
    "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]",
    "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
    "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
    "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
    "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "the writable registers (CTRL, HASH_SEED) hold bits 7:0 at most, and the other bits of a write are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite SEQ and NONSEQ transfers are served alike, so htrans[1] alone tells a transfer from IDLE or BUSY"

# CROSSINGS
# Raw resets into their two-flop synchronisers: each reset into its own domain and into the other one
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only the two-flop synchronisers of tme_reset_sync, one on each clock"

# Configuration and snapshot handshakes: four-phase request and acknowledge through tme_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.config_ack", "u_regs.snapshot_request", "u_regs.snapshot_ack"]
reason = "level request and acknowledge, each through a two-flop tme_sync into the other clock"

# Held data: loaded when a request starts, stable until it is acknowledged
[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write_ctrl", "u_regs.hold_write_seed", "u_regs.hold_enable", "u_regs.hold_seed", "u_regs.snapshot_hold"]
reason = "taken only while the synchronised request is high and before the acknowledge returns"

# POWER
# The top's M8 drops its vias on the M7 landings over each M6 strap, so IR is fed there alone
[power]
# BEGIN power sources, generated by flow/power_sources.py from the final DEF (make signoff)
sources.VDD = [
    ["M7", 3.920, 5.400], ["M7", 6.736, 5.400], ["M7", 9.424, 5.400], ["M7", 12.112, 5.400],
    ["M7", 14.800, 5.400], ["M7", 17.488, 5.400], ["M7", 20.176, 5.400], ["M7", 22.864, 5.400],
    ["M7", 25.552, 5.400], ["M7", 28.240, 5.400], ["M7", 30.928, 5.400], ["M7", 33.616, 5.400],
    ["M7", 36.368, 5.400], ["M7", 39.056, 5.400], ["M7", 41.744, 5.400], ["M7", 44.432, 5.400],
    ["M7", 47.120, 5.400], ["M7", 49.936, 5.400], ["M7", 52.624, 5.400], ["M7", 55.312, 5.400],
    ["M7", 58.000, 5.400], ["M7", 60.688, 5.400], ["M7", 63.376, 5.400], ["M7", 66.064, 5.400],
    ["M7", 68.752, 5.400], ["M7", 71.440, 5.400], ["M7", 74.128, 5.400], ["M7", 76.816, 5.400],
    ["M7", 79.568, 5.400], ["M7", 82.256, 5.400], ["M7", 84.944, 5.400], ["M7", 87.632, 5.400],
    ["M7", 90.320, 5.400], ["M7", 93.136, 5.400], ["M7", 95.824, 5.400], ["M7", 98.512, 5.400],
    ["M7", 101.200, 5.400], ["M7", 103.888, 5.400], ["M7", 106.576, 5.400], ["M7", 109.264, 5.400],
    ["M7", 111.952, 5.400], ["M7", 114.640, 5.400], ["M7", 117.328, 5.400], ["M7", 120.016, 5.400],
    ["M7", 122.768, 5.400], ["M7", 125.456, 5.400], ["M7", 128.144, 5.400], ["M7", 130.832, 5.400],
    ["M7", 133.520, 5.400], ["M7", 136.336, 5.400], ["M7", 139.024, 5.400], ["M7", 141.712, 5.400],
    ["M7", 144.400, 5.400], ["M7", 147.088, 5.400], ["M7", 149.776, 5.400], ["M7", 152.464, 5.400],
    ["M7", 155.152, 5.400], ["M7", 157.840, 5.400], ["M7", 160.528, 5.400], ["M7", 163.216, 5.400],
    ["M7", 165.968, 5.400], ["M7", 168.656, 5.400], ["M7", 171.344, 5.400], ["M7", 172.688, 5.400],
    ["M7", 174.032, 5.400], ["M7", 175.376, 5.400], ["M7", 176.720, 5.400], ["M7", 178.064, 5.400],
    ["M7", 179.536, 5.400], ["M7", 180.880, 5.400], ["M7", 182.224, 5.400], ["M7", 183.568, 5.400],
    ["M7", 184.912, 5.400], ["M7", 186.256, 5.400], ["M7", 187.600, 5.400], ["M7", 188.944, 5.400],
    ["M7", 190.288, 5.400], ["M7", 191.632, 5.400], ["M7", 192.976, 5.400], ["M7", 194.320, 5.400],
    ["M7", 195.664, 5.400], ["M7", 197.008, 5.400], ["M7", 198.352, 5.400], ["M7", 199.696, 5.400],
    ["M7", 201.040, 5.400], ["M7", 202.384, 5.400], ["M7", 203.728, 5.400], ["M7", 205.072, 5.400],
    ["M7", 206.416, 5.400], ["M7", 207.760, 5.400], ["M7", 209.168, 5.400], ["M7", 210.512, 5.400],
    ["M7", 211.856, 5.400], ["M7", 213.200, 5.400], ["M7", 214.544, 5.400], ["M7", 215.888, 5.400],
    ["M7", 217.232, 5.400], ["M7", 218.576, 5.400], ["M7", 219.920, 5.400], ["M7", 3.920, 27.000],
    ["M7", 6.736, 27.000], ["M7", 9.424, 27.000], ["M7", 12.112, 27.000], ["M7", 14.800, 27.000],
    ["M7", 17.488, 27.000], ["M7", 20.176, 27.000], ["M7", 22.864, 27.000], ["M7", 25.552, 27.000],
    ["M7", 28.240, 27.000], ["M7", 30.928, 27.000], ["M7", 33.616, 27.000], ["M7", 36.368, 27.000],
    ["M7", 39.056, 27.000], ["M7", 41.744, 27.000], ["M7", 44.432, 27.000], ["M7", 47.120, 27.000],
    ["M7", 49.936, 27.000], ["M7", 52.624, 27.000], ["M7", 55.312, 27.000], ["M7", 58.000, 27.000],
    ["M7", 60.688, 27.000], ["M7", 63.376, 27.000], ["M7", 66.064, 27.000], ["M7", 68.752, 27.000],
    ["M7", 71.440, 27.000], ["M7", 74.128, 27.000], ["M7", 76.816, 27.000], ["M7", 79.568, 27.000],
    ["M7", 82.256, 27.000], ["M7", 84.944, 27.000], ["M7", 87.632, 27.000], ["M7", 90.320, 27.000],
    ["M7", 93.136, 27.000], ["M7", 95.824, 27.000], ["M7", 98.512, 27.000], ["M7", 101.200, 27.000],
    ["M7", 103.888, 27.000], ["M7", 106.576, 27.000], ["M7", 109.264, 27.000], ["M7", 111.952, 27.000],
    ["M7", 114.640, 27.000], ["M7", 117.328, 27.000], ["M7", 120.016, 27.000], ["M7", 122.768, 27.000],
    ["M7", 125.456, 27.000], ["M7", 128.144, 27.000], ["M7", 130.832, 27.000], ["M7", 133.520, 27.000],
    ["M7", 136.336, 27.000], ["M7", 139.024, 27.000], ["M7", 141.712, 27.000], ["M7", 144.400, 27.000],
    ["M7", 147.088, 27.000], ["M7", 149.776, 27.000], ["M7", 152.464, 27.000], ["M7", 155.152, 27.000],
    ["M7", 157.840, 27.000], ["M7", 160.528, 27.000], ["M7", 163.216, 27.000], ["M7", 165.968, 27.000],
    ["M7", 168.656, 27.000], ["M7", 171.344, 27.000], ["M7", 172.688, 27.000], ["M7", 174.032, 27.000],
    ["M7", 175.376, 27.000], ["M7", 176.720, 27.000], ["M7", 178.064, 27.000], ["M7", 179.536, 27.000],
    ["M7", 180.880, 27.000], ["M7", 182.224, 27.000], ["M7", 183.568, 27.000], ["M7", 184.912, 27.000],
    ["M7", 186.256, 27.000], ["M7", 187.600, 27.000], ["M7", 188.944, 27.000], ["M7", 190.288, 27.000],
    ["M7", 191.632, 27.000], ["M7", 192.976, 27.000], ["M7", 194.320, 27.000], ["M7", 195.664, 27.000],
    ["M7", 197.008, 27.000], ["M7", 198.352, 27.000], ["M7", 199.696, 27.000], ["M7", 201.040, 27.000],
    ["M7", 202.384, 27.000], ["M7", 203.728, 27.000], ["M7", 205.072, 27.000], ["M7", 206.416, 27.000],
    ["M7", 207.760, 27.000], ["M7", 209.168, 27.000], ["M7", 210.512, 27.000], ["M7", 211.856, 27.000],
    ["M7", 213.200, 27.000], ["M7", 214.544, 27.000], ["M7", 215.888, 27.000], ["M7", 217.232, 27.000],
    ["M7", 218.576, 27.000], ["M7", 219.920, 27.000], ["M7", 3.920, 48.600], ["M7", 6.736, 48.600],
    ["M7", 9.424, 48.600], ["M7", 12.112, 48.600], ["M7", 14.800, 48.600], ["M7", 17.488, 48.600],
    ["M7", 20.176, 48.600], ["M7", 22.864, 48.600], ["M7", 25.552, 48.600], ["M7", 28.240, 48.600],
    ["M7", 30.928, 48.600], ["M7", 33.616, 48.600], ["M7", 36.368, 48.600], ["M7", 39.056, 48.600],
    ["M7", 41.744, 48.600], ["M7", 44.432, 48.600], ["M7", 47.120, 48.600], ["M7", 49.936, 48.600],
    ["M7", 52.624, 48.600], ["M7", 55.312, 48.600], ["M7", 58.000, 48.600], ["M7", 60.688, 48.600],
    ["M7", 63.376, 48.600], ["M7", 66.064, 48.600], ["M7", 68.752, 48.600], ["M7", 71.440, 48.600],
    ["M7", 74.128, 48.600], ["M7", 76.816, 48.600], ["M7", 79.568, 48.600], ["M7", 82.256, 48.600],
    ["M7", 84.944, 48.600], ["M7", 87.632, 48.600], ["M7", 90.320, 48.600], ["M7", 93.136, 48.600],
    ["M7", 95.824, 48.600], ["M7", 98.512, 48.600], ["M7", 101.200, 48.600], ["M7", 103.888, 48.600],
    ["M7", 106.576, 48.600], ["M7", 109.264, 48.600], ["M7", 111.952, 48.600], ["M7", 114.640, 48.600],
    ["M7", 117.328, 48.600], ["M7", 120.016, 48.600], ["M7", 122.768, 48.600], ["M7", 125.456, 48.600],
    ["M7", 128.144, 48.600], ["M7", 130.832, 48.600], ["M7", 133.520, 48.600], ["M7", 136.336, 48.600],
    ["M7", 139.024, 48.600], ["M7", 141.712, 48.600], ["M7", 144.400, 48.600], ["M7", 147.088, 48.600],
    ["M7", 149.776, 48.600], ["M7", 152.464, 48.600], ["M7", 155.152, 48.600], ["M7", 157.840, 48.600],
    ["M7", 160.528, 48.600], ["M7", 163.216, 48.600], ["M7", 165.968, 48.600], ["M7", 168.656, 48.600],
    ["M7", 171.344, 48.600], ["M7", 172.688, 48.600], ["M7", 174.032, 48.600], ["M7", 175.376, 48.600],
    ["M7", 176.720, 48.600], ["M7", 178.064, 48.600], ["M7", 179.536, 48.600], ["M7", 180.880, 48.600],
    ["M7", 182.224, 48.600], ["M7", 183.568, 48.600], ["M7", 184.912, 48.600], ["M7", 186.256, 48.600],
    ["M7", 187.600, 48.600], ["M7", 188.944, 48.600], ["M7", 190.288, 48.600], ["M7", 191.632, 48.600],
    ["M7", 192.976, 48.600], ["M7", 194.320, 48.600], ["M7", 195.664, 48.600], ["M7", 197.008, 48.600],
    ["M7", 198.352, 48.600], ["M7", 199.696, 48.600], ["M7", 201.040, 48.600], ["M7", 202.384, 48.600],
    ["M7", 203.728, 48.600], ["M7", 205.072, 48.600], ["M7", 206.416, 48.600], ["M7", 207.760, 48.600],
    ["M7", 209.168, 48.600], ["M7", 210.512, 48.600], ["M7", 211.856, 48.600], ["M7", 213.200, 48.600],
    ["M7", 214.544, 48.600], ["M7", 215.888, 48.600], ["M7", 217.232, 48.600], ["M7", 3.920, 70.200],
    ["M7", 6.736, 70.200], ["M7", 9.424, 70.200], ["M7", 12.112, 70.200], ["M7", 14.800, 70.200],
    ["M7", 17.488, 70.200], ["M7", 20.176, 70.200], ["M7", 22.864, 70.200], ["M7", 25.552, 70.200],
    ["M7", 28.240, 70.200], ["M7", 30.928, 70.200], ["M7", 33.616, 70.200], ["M7", 36.368, 70.200],
    ["M7", 39.056, 70.200], ["M7", 41.744, 70.200], ["M7", 44.432, 70.200], ["M7", 47.120, 70.200],
    ["M7", 49.936, 70.200], ["M7", 52.624, 70.200], ["M7", 55.312, 70.200], ["M7", 58.000, 70.200],
    ["M7", 60.688, 70.200], ["M7", 63.376, 70.200], ["M7", 66.064, 70.200], ["M7", 68.752, 70.200],
    ["M7", 71.440, 70.200], ["M7", 74.128, 70.200], ["M7", 76.816, 70.200], ["M7", 79.568, 70.200],
    ["M7", 82.256, 70.200], ["M7", 84.944, 70.200], ["M7", 87.632, 70.200], ["M7", 90.320, 70.200],
    ["M7", 93.136, 70.200], ["M7", 95.824, 70.200], ["M7", 98.512, 70.200], ["M7", 101.200, 70.200],
    ["M7", 103.888, 70.200], ["M7", 106.576, 70.200], ["M7", 109.264, 70.200], ["M7", 111.952, 70.200],
    ["M7", 114.640, 70.200], ["M7", 117.328, 70.200], ["M7", 120.016, 70.200], ["M7", 122.768, 70.200],
    ["M7", 125.456, 70.200], ["M7", 128.144, 70.200], ["M7", 130.832, 70.200], ["M7", 133.520, 70.200],
    ["M7", 136.336, 70.200], ["M7", 139.024, 70.200], ["M7", 141.712, 70.200], ["M7", 144.400, 70.200],
    ["M7", 147.088, 70.200], ["M7", 149.776, 70.200], ["M7", 152.464, 70.200], ["M7", 155.152, 70.200],
    ["M7", 157.840, 70.200], ["M7", 160.528, 70.200], ["M7", 163.216, 70.200], ["M7", 165.968, 70.200],
    ["M7", 168.656, 70.200], ["M7", 171.344, 70.200], ["M7", 172.688, 70.200], ["M7", 174.032, 70.200],
    ["M7", 175.376, 70.200], ["M7", 176.720, 70.200], ["M7", 178.064, 70.200], ["M7", 179.536, 70.200],
    ["M7", 180.880, 70.200], ["M7", 182.224, 70.200], ["M7", 183.568, 70.200], ["M7", 184.912, 70.200],
    ["M7", 186.256, 70.200], ["M7", 187.600, 70.200], ["M7", 188.944, 70.200], ["M7", 190.288, 70.200],
    ["M7", 191.632, 70.200], ["M7", 192.976, 70.200], ["M7", 194.320, 70.200], ["M7", 195.664, 70.200],
    ["M7", 197.008, 70.200], ["M7", 198.352, 70.200], ["M7", 199.696, 70.200], ["M7", 201.040, 70.200],
    ["M7", 202.384, 70.200], ["M7", 203.728, 70.200], ["M7", 205.072, 70.200], ["M7", 206.416, 70.200],
    ["M7", 207.760, 70.200], ["M7", 209.168, 70.200], ["M7", 210.512, 70.200], ["M7", 211.856, 70.200],
    ["M7", 213.200, 70.200], ["M7", 214.544, 70.200], ["M7", 215.888, 70.200], ["M7", 217.232, 70.200],
    ["M7", 3.920, 91.800], ["M7", 6.736, 91.800], ["M7", 9.424, 91.800], ["M7", 12.112, 91.800],
    ["M7", 14.800, 91.800], ["M7", 17.488, 91.800], ["M7", 20.176, 91.800], ["M7", 22.864, 91.800],
    ["M7", 25.552, 91.800], ["M7", 28.240, 91.800], ["M7", 30.928, 91.800], ["M7", 33.616, 91.800],
    ["M7", 36.368, 91.800], ["M7", 39.056, 91.800], ["M7", 41.744, 91.800], ["M7", 44.432, 91.800],
    ["M7", 47.120, 91.800], ["M7", 49.936, 91.800], ["M7", 52.624, 91.800], ["M7", 55.312, 91.800],
    ["M7", 58.000, 91.800], ["M7", 60.688, 91.800], ["M7", 63.376, 91.800], ["M7", 66.064, 91.800],
    ["M7", 68.752, 91.800], ["M7", 71.440, 91.800], ["M7", 74.128, 91.800], ["M7", 76.816, 91.800],
    ["M7", 79.568, 91.800], ["M7", 82.256, 91.800], ["M7", 84.944, 91.800], ["M7", 87.632, 91.800],
    ["M7", 90.320, 91.800], ["M7", 93.136, 91.800], ["M7", 95.824, 91.800], ["M7", 98.512, 91.800],
    ["M7", 101.200, 91.800], ["M7", 103.888, 91.800], ["M7", 106.576, 91.800], ["M7", 109.264, 91.800],
    ["M7", 111.952, 91.800], ["M7", 114.640, 91.800], ["M7", 117.328, 91.800], ["M7", 120.016, 91.800],
    ["M7", 122.768, 91.800], ["M7", 125.456, 91.800], ["M7", 128.144, 91.800], ["M7", 130.832, 91.800],
    ["M7", 133.520, 91.800], ["M7", 136.336, 91.800], ["M7", 139.024, 91.800], ["M7", 141.712, 91.800],
    ["M7", 144.400, 91.800], ["M7", 147.088, 91.800], ["M7", 149.776, 91.800], ["M7", 152.464, 91.800],
    ["M7", 155.152, 91.800], ["M7", 157.840, 91.800], ["M7", 160.528, 91.800], ["M7", 163.216, 91.800],
    ["M7", 165.968, 91.800], ["M7", 168.656, 91.800], ["M7", 171.344, 91.800], ["M7", 172.688, 91.800],
    ["M7", 174.032, 91.800], ["M7", 175.376, 91.800], ["M7", 176.720, 91.800], ["M7", 178.064, 91.800],
    ["M7", 179.536, 91.800], ["M7", 180.880, 91.800], ["M7", 182.224, 91.800], ["M7", 183.568, 91.800],
    ["M7", 184.912, 91.800], ["M7", 186.256, 91.800], ["M7", 187.600, 91.800], ["M7", 188.944, 91.800],
    ["M7", 190.288, 91.800], ["M7", 191.632, 91.800], ["M7", 192.976, 91.800], ["M7", 194.320, 91.800],
    ["M7", 195.664, 91.800], ["M7", 197.008, 91.800], ["M7", 198.352, 91.800], ["M7", 199.696, 91.800],
    ["M7", 201.040, 91.800], ["M7", 202.384, 91.800], ["M7", 203.728, 91.800], ["M7", 205.072, 91.800],
    ["M7", 206.416, 91.800], ["M7", 207.760, 91.800], ["M7", 209.168, 91.800], ["M7", 210.512, 91.800],
    ["M7", 211.856, 91.800], ["M7", 213.200, 91.800], ["M7", 214.544, 91.800], ["M7", 215.888, 91.800],
    ["M7", 217.232, 91.800], ["M7", 3.920, 113.400], ["M7", 6.736, 113.400], ["M7", 9.424, 113.400],
    ["M7", 12.112, 113.400], ["M7", 14.800, 113.400], ["M7", 17.488, 113.400], ["M7", 20.176, 113.400],
    ["M7", 22.864, 113.400], ["M7", 25.552, 113.400], ["M7", 28.240, 113.400], ["M7", 30.928, 113.400],
    ["M7", 33.616, 113.400], ["M7", 36.368, 113.400], ["M7", 39.056, 113.400], ["M7", 41.744, 113.400],
    ["M7", 44.432, 113.400], ["M7", 47.120, 113.400], ["M7", 49.936, 113.400], ["M7", 52.624, 113.400],
    ["M7", 55.312, 113.400], ["M7", 58.000, 113.400], ["M7", 60.688, 113.400], ["M7", 63.376, 113.400],
    ["M7", 66.064, 113.400], ["M7", 68.752, 113.400], ["M7", 71.440, 113.400], ["M7", 74.128, 113.400],
    ["M7", 76.816, 113.400], ["M7", 79.568, 113.400], ["M7", 82.256, 113.400], ["M7", 84.944, 113.400],
    ["M7", 87.632, 113.400], ["M7", 90.320, 113.400], ["M7", 93.136, 113.400], ["M7", 95.824, 113.400],
    ["M7", 98.512, 113.400], ["M7", 101.200, 113.400], ["M7", 103.888, 113.400], ["M7", 106.576, 113.400],
    ["M7", 109.264, 113.400], ["M7", 111.952, 113.400], ["M7", 114.640, 113.400], ["M7", 117.328, 113.400],
    ["M7", 120.016, 113.400], ["M7", 122.768, 113.400], ["M7", 125.456, 113.400], ["M7", 128.144, 113.400],
    ["M7", 130.832, 113.400], ["M7", 133.520, 113.400], ["M7", 136.336, 113.400], ["M7", 139.024, 113.400],
    ["M7", 141.712, 113.400], ["M7", 144.400, 113.400], ["M7", 147.088, 113.400], ["M7", 149.776, 113.400],
    ["M7", 152.464, 113.400], ["M7", 155.152, 113.400], ["M7", 157.840, 113.400], ["M7", 160.528, 113.400],
    ["M7", 163.216, 113.400], ["M7", 165.968, 113.400], ["M7", 168.656, 113.400], ["M7", 171.344, 113.400],
    ["M7", 172.688, 113.400], ["M7", 174.032, 113.400], ["M7", 175.376, 113.400], ["M7", 176.720, 113.400],
    ["M7", 178.064, 113.400], ["M7", 179.536, 113.400], ["M7", 180.880, 113.400], ["M7", 182.224, 113.400],
    ["M7", 183.568, 113.400], ["M7", 184.912, 113.400], ["M7", 186.256, 113.400], ["M7", 187.600, 113.400],
    ["M7", 188.944, 113.400], ["M7", 190.288, 113.400], ["M7", 191.632, 113.400], ["M7", 192.976, 113.400],
    ["M7", 194.320, 113.400], ["M7", 195.664, 113.400], ["M7", 197.008, 113.400], ["M7", 198.352, 113.400],
    ["M7", 199.696, 113.400], ["M7", 201.040, 113.400], ["M7", 202.384, 113.400], ["M7", 203.728, 113.400],
    ["M7", 205.072, 113.400], ["M7", 206.416, 113.400], ["M7", 207.760, 113.400], ["M7", 209.168, 113.400],
    ["M7", 210.512, 113.400], ["M7", 211.856, 113.400], ["M7", 213.200, 113.400], ["M7", 214.544, 113.400],
    ["M7", 215.888, 113.400], ["M7", 217.232, 113.400], ["M7", 218.576, 113.400], ["M7", 219.920, 113.400],
    ["M7", 3.920, 135.000], ["M7", 6.736, 135.000], ["M7", 9.424, 135.000], ["M7", 12.112, 135.000],
    ["M7", 14.800, 135.000], ["M7", 17.488, 135.000], ["M7", 20.176, 135.000], ["M7", 22.864, 135.000],
    ["M7", 25.552, 135.000], ["M7", 28.240, 135.000], ["M7", 30.928, 135.000], ["M7", 33.616, 135.000],
    ["M7", 36.368, 135.000], ["M7", 39.056, 135.000], ["M7", 41.744, 135.000], ["M7", 44.432, 135.000],
    ["M7", 47.120, 135.000], ["M7", 49.936, 135.000], ["M7", 52.624, 135.000], ["M7", 55.312, 135.000],
    ["M7", 58.000, 135.000], ["M7", 60.688, 135.000], ["M7", 63.376, 135.000], ["M7", 66.064, 135.000],
    ["M7", 68.752, 135.000], ["M7", 71.440, 135.000], ["M7", 74.128, 135.000], ["M7", 76.816, 135.000],
    ["M7", 79.568, 135.000], ["M7", 82.256, 135.000], ["M7", 84.944, 135.000], ["M7", 87.632, 135.000],
    ["M7", 90.320, 135.000], ["M7", 93.136, 135.000], ["M7", 95.824, 135.000], ["M7", 98.512, 135.000],
    ["M7", 101.200, 135.000], ["M7", 103.888, 135.000], ["M7", 106.576, 135.000], ["M7", 109.264, 135.000],
    ["M7", 111.952, 135.000], ["M7", 114.640, 135.000], ["M7", 117.328, 135.000], ["M7", 120.016, 135.000],
    ["M7", 122.768, 135.000], ["M7", 125.456, 135.000], ["M7", 128.144, 135.000], ["M7", 130.832, 135.000],
    ["M7", 133.520, 135.000], ["M7", 136.336, 135.000], ["M7", 139.024, 135.000], ["M7", 141.712, 135.000],
    ["M7", 144.400, 135.000], ["M7", 147.088, 135.000], ["M7", 149.776, 135.000], ["M7", 152.464, 135.000],
    ["M7", 155.152, 135.000], ["M7", 157.840, 135.000], ["M7", 160.528, 135.000], ["M7", 163.216, 135.000],
    ["M7", 165.968, 135.000], ["M7", 168.656, 135.000], ["M7", 171.344, 135.000], ["M7", 172.688, 135.000],
    ["M7", 174.032, 135.000], ["M7", 175.376, 135.000], ["M7", 176.720, 135.000], ["M7", 178.064, 135.000],
    ["M7", 179.536, 135.000], ["M7", 180.880, 135.000], ["M7", 182.224, 135.000], ["M7", 183.568, 135.000],
    ["M7", 184.912, 135.000], ["M7", 186.256, 135.000], ["M7", 187.600, 135.000], ["M7", 188.944, 135.000],
    ["M7", 190.288, 135.000], ["M7", 191.632, 135.000], ["M7", 192.976, 135.000], ["M7", 194.320, 135.000],
    ["M7", 195.664, 135.000], ["M7", 197.008, 135.000], ["M7", 198.352, 135.000], ["M7", 199.696, 135.000],
    ["M7", 201.040, 135.000], ["M7", 202.384, 135.000], ["M7", 203.728, 135.000], ["M7", 205.072, 135.000],
    ["M7", 206.416, 135.000], ["M7", 207.760, 135.000], ["M7", 209.168, 135.000], ["M7", 210.512, 135.000],
    ["M7", 211.856, 135.000], ["M7", 213.200, 135.000], ["M7", 214.544, 135.000], ["M7", 215.888, 135.000],
    ["M7", 217.232, 135.000], ["M7", 218.576, 135.000], ["M7", 219.920, 135.000],
]
sources.VSS = [
    ["M7", 3.728, 16.200], ["M7", 6.544, 16.200], ["M7", 9.232, 16.200], ["M7", 11.920, 16.200],
    ["M7", 14.608, 16.200], ["M7", 17.296, 16.200], ["M7", 19.984, 16.200], ["M7", 22.672, 16.200],
    ["M7", 25.360, 16.200], ["M7", 28.048, 16.200], ["M7", 30.736, 16.200], ["M7", 33.424, 16.200],
    ["M7", 36.176, 16.200], ["M7", 38.864, 16.200], ["M7", 41.552, 16.200], ["M7", 44.240, 16.200],
    ["M7", 46.928, 16.200], ["M7", 49.744, 16.200], ["M7", 52.432, 16.200], ["M7", 55.120, 16.200],
    ["M7", 57.808, 16.200], ["M7", 60.496, 16.200], ["M7", 63.184, 16.200], ["M7", 65.872, 16.200],
    ["M7", 68.560, 16.200], ["M7", 71.248, 16.200], ["M7", 73.936, 16.200], ["M7", 76.624, 16.200],
    ["M7", 79.376, 16.200], ["M7", 82.064, 16.200], ["M7", 84.752, 16.200], ["M7", 87.440, 16.200],
    ["M7", 90.128, 16.200], ["M7", 92.944, 16.200], ["M7", 95.632, 16.200], ["M7", 98.320, 16.200],
    ["M7", 101.008, 16.200], ["M7", 103.696, 16.200], ["M7", 106.384, 16.200], ["M7", 109.072, 16.200],
    ["M7", 111.760, 16.200], ["M7", 114.448, 16.200], ["M7", 117.136, 16.200], ["M7", 119.824, 16.200],
    ["M7", 122.576, 16.200], ["M7", 125.264, 16.200], ["M7", 127.952, 16.200], ["M7", 130.640, 16.200],
    ["M7", 133.328, 16.200], ["M7", 136.144, 16.200], ["M7", 138.832, 16.200], ["M7", 141.520, 16.200],
    ["M7", 144.208, 16.200], ["M7", 146.896, 16.200], ["M7", 149.584, 16.200], ["M7", 152.272, 16.200],
    ["M7", 154.960, 16.200], ["M7", 157.648, 16.200], ["M7", 160.336, 16.200], ["M7", 163.024, 16.200],
    ["M7", 165.776, 16.200], ["M7", 168.464, 16.200], ["M7", 171.152, 16.200], ["M7", 172.496, 16.200],
    ["M7", 173.840, 16.200], ["M7", 175.184, 16.200], ["M7", 176.528, 16.200], ["M7", 177.872, 16.200],
    ["M7", 179.344, 16.200], ["M7", 180.688, 16.200], ["M7", 182.032, 16.200], ["M7", 183.376, 16.200],
    ["M7", 184.720, 16.200], ["M7", 186.064, 16.200], ["M7", 187.408, 16.200], ["M7", 188.752, 16.200],
    ["M7", 190.096, 16.200], ["M7", 191.440, 16.200], ["M7", 192.784, 16.200], ["M7", 194.128, 16.200],
    ["M7", 195.472, 16.200], ["M7", 196.816, 16.200], ["M7", 198.160, 16.200], ["M7", 199.504, 16.200],
    ["M7", 200.848, 16.200], ["M7", 202.192, 16.200], ["M7", 203.536, 16.200], ["M7", 204.880, 16.200],
    ["M7", 206.224, 16.200], ["M7", 207.568, 16.200], ["M7", 208.976, 16.200], ["M7", 210.320, 16.200],
    ["M7", 211.664, 16.200], ["M7", 213.008, 16.200], ["M7", 214.352, 16.200], ["M7", 215.696, 16.200],
    ["M7", 217.040, 16.200], ["M7", 218.384, 16.200], ["M7", 219.728, 16.200], ["M7", 3.728, 37.800],
    ["M7", 6.544, 37.800], ["M7", 9.232, 37.800], ["M7", 11.920, 37.800], ["M7", 14.608, 37.800],
    ["M7", 17.296, 37.800], ["M7", 19.984, 37.800], ["M7", 22.672, 37.800], ["M7", 25.360, 37.800],
    ["M7", 28.048, 37.800], ["M7", 30.736, 37.800], ["M7", 33.424, 37.800], ["M7", 36.176, 37.800],
    ["M7", 38.864, 37.800], ["M7", 41.552, 37.800], ["M7", 44.240, 37.800], ["M7", 46.928, 37.800],
    ["M7", 49.744, 37.800], ["M7", 52.432, 37.800], ["M7", 55.120, 37.800], ["M7", 57.808, 37.800],
    ["M7", 60.496, 37.800], ["M7", 63.184, 37.800], ["M7", 65.872, 37.800], ["M7", 68.560, 37.800],
    ["M7", 71.248, 37.800], ["M7", 73.936, 37.800], ["M7", 76.624, 37.800], ["M7", 79.376, 37.800],
    ["M7", 82.064, 37.800], ["M7", 84.752, 37.800], ["M7", 87.440, 37.800], ["M7", 90.128, 37.800],
    ["M7", 92.944, 37.800], ["M7", 95.632, 37.800], ["M7", 98.320, 37.800], ["M7", 101.008, 37.800],
    ["M7", 103.696, 37.800], ["M7", 106.384, 37.800], ["M7", 109.072, 37.800], ["M7", 111.760, 37.800],
    ["M7", 114.448, 37.800], ["M7", 117.136, 37.800], ["M7", 119.824, 37.800], ["M7", 122.576, 37.800],
    ["M7", 125.264, 37.800], ["M7", 127.952, 37.800], ["M7", 130.640, 37.800], ["M7", 133.328, 37.800],
    ["M7", 136.144, 37.800], ["M7", 138.832, 37.800], ["M7", 141.520, 37.800], ["M7", 144.208, 37.800],
    ["M7", 146.896, 37.800], ["M7", 149.584, 37.800], ["M7", 152.272, 37.800], ["M7", 154.960, 37.800],
    ["M7", 157.648, 37.800], ["M7", 160.336, 37.800], ["M7", 163.024, 37.800], ["M7", 165.776, 37.800],
    ["M7", 168.464, 37.800], ["M7", 171.152, 37.800], ["M7", 172.496, 37.800], ["M7", 173.840, 37.800],
    ["M7", 175.184, 37.800], ["M7", 176.528, 37.800], ["M7", 177.872, 37.800], ["M7", 179.344, 37.800],
    ["M7", 180.688, 37.800], ["M7", 182.032, 37.800], ["M7", 183.376, 37.800], ["M7", 184.720, 37.800],
    ["M7", 186.064, 37.800], ["M7", 187.408, 37.800], ["M7", 188.752, 37.800], ["M7", 190.096, 37.800],
    ["M7", 191.440, 37.800], ["M7", 192.784, 37.800], ["M7", 194.128, 37.800], ["M7", 195.472, 37.800],
    ["M7", 196.816, 37.800], ["M7", 198.160, 37.800], ["M7", 199.504, 37.800], ["M7", 200.848, 37.800],
    ["M7", 202.192, 37.800], ["M7", 203.536, 37.800], ["M7", 204.880, 37.800], ["M7", 206.224, 37.800],
    ["M7", 207.568, 37.800], ["M7", 208.976, 37.800], ["M7", 210.320, 37.800], ["M7", 211.664, 37.800],
    ["M7", 213.008, 37.800], ["M7", 214.352, 37.800], ["M7", 215.696, 37.800], ["M7", 217.040, 37.800],
    ["M7", 3.728, 59.400], ["M7", 6.544, 59.400], ["M7", 9.232, 59.400], ["M7", 11.920, 59.400],
    ["M7", 14.608, 59.400], ["M7", 17.296, 59.400], ["M7", 19.984, 59.400], ["M7", 22.672, 59.400],
    ["M7", 25.360, 59.400], ["M7", 28.048, 59.400], ["M7", 30.736, 59.400], ["M7", 33.424, 59.400],
    ["M7", 36.176, 59.400], ["M7", 38.864, 59.400], ["M7", 41.552, 59.400], ["M7", 44.240, 59.400],
    ["M7", 46.928, 59.400], ["M7", 49.744, 59.400], ["M7", 52.432, 59.400], ["M7", 55.120, 59.400],
    ["M7", 57.808, 59.400], ["M7", 60.496, 59.400], ["M7", 63.184, 59.400], ["M7", 65.872, 59.400],
    ["M7", 68.560, 59.400], ["M7", 71.248, 59.400], ["M7", 73.936, 59.400], ["M7", 76.624, 59.400],
    ["M7", 79.376, 59.400], ["M7", 82.064, 59.400], ["M7", 84.752, 59.400], ["M7", 87.440, 59.400],
    ["M7", 90.128, 59.400], ["M7", 92.944, 59.400], ["M7", 95.632, 59.400], ["M7", 98.320, 59.400],
    ["M7", 101.008, 59.400], ["M7", 103.696, 59.400], ["M7", 106.384, 59.400], ["M7", 109.072, 59.400],
    ["M7", 111.760, 59.400], ["M7", 114.448, 59.400], ["M7", 117.136, 59.400], ["M7", 119.824, 59.400],
    ["M7", 122.576, 59.400], ["M7", 125.264, 59.400], ["M7", 127.952, 59.400], ["M7", 130.640, 59.400],
    ["M7", 133.328, 59.400], ["M7", 136.144, 59.400], ["M7", 138.832, 59.400], ["M7", 141.520, 59.400],
    ["M7", 144.208, 59.400], ["M7", 146.896, 59.400], ["M7", 149.584, 59.400], ["M7", 152.272, 59.400],
    ["M7", 154.960, 59.400], ["M7", 157.648, 59.400], ["M7", 160.336, 59.400], ["M7", 163.024, 59.400],
    ["M7", 165.776, 59.400], ["M7", 168.464, 59.400], ["M7", 171.152, 59.400], ["M7", 172.496, 59.400],
    ["M7", 173.840, 59.400], ["M7", 175.184, 59.400], ["M7", 176.528, 59.400], ["M7", 177.872, 59.400],
    ["M7", 179.344, 59.400], ["M7", 180.688, 59.400], ["M7", 182.032, 59.400], ["M7", 183.376, 59.400],
    ["M7", 184.720, 59.400], ["M7", 186.064, 59.400], ["M7", 187.408, 59.400], ["M7", 188.752, 59.400],
    ["M7", 190.096, 59.400], ["M7", 191.440, 59.400], ["M7", 192.784, 59.400], ["M7", 194.128, 59.400],
    ["M7", 195.472, 59.400], ["M7", 196.816, 59.400], ["M7", 198.160, 59.400], ["M7", 199.504, 59.400],
    ["M7", 200.848, 59.400], ["M7", 202.192, 59.400], ["M7", 203.536, 59.400], ["M7", 204.880, 59.400],
    ["M7", 206.224, 59.400], ["M7", 207.568, 59.400], ["M7", 208.976, 59.400], ["M7", 210.320, 59.400],
    ["M7", 211.664, 59.400], ["M7", 213.008, 59.400], ["M7", 214.352, 59.400], ["M7", 215.696, 59.400],
    ["M7", 217.040, 59.400], ["M7", 3.728, 81.000], ["M7", 6.544, 81.000], ["M7", 9.232, 81.000],
    ["M7", 11.920, 81.000], ["M7", 14.608, 81.000], ["M7", 17.296, 81.000], ["M7", 19.984, 81.000],
    ["M7", 22.672, 81.000], ["M7", 25.360, 81.000], ["M7", 28.048, 81.000], ["M7", 30.736, 81.000],
    ["M7", 33.424, 81.000], ["M7", 36.176, 81.000], ["M7", 38.864, 81.000], ["M7", 41.552, 81.000],
    ["M7", 44.240, 81.000], ["M7", 46.928, 81.000], ["M7", 49.744, 81.000], ["M7", 52.432, 81.000],
    ["M7", 55.120, 81.000], ["M7", 57.808, 81.000], ["M7", 60.496, 81.000], ["M7", 63.184, 81.000],
    ["M7", 65.872, 81.000], ["M7", 68.560, 81.000], ["M7", 71.248, 81.000], ["M7", 73.936, 81.000],
    ["M7", 76.624, 81.000], ["M7", 79.376, 81.000], ["M7", 82.064, 81.000], ["M7", 84.752, 81.000],
    ["M7", 87.440, 81.000], ["M7", 90.128, 81.000], ["M7", 92.944, 81.000], ["M7", 95.632, 81.000],
    ["M7", 98.320, 81.000], ["M7", 101.008, 81.000], ["M7", 103.696, 81.000], ["M7", 106.384, 81.000],
    ["M7", 109.072, 81.000], ["M7", 111.760, 81.000], ["M7", 114.448, 81.000], ["M7", 117.136, 81.000],
    ["M7", 119.824, 81.000], ["M7", 122.576, 81.000], ["M7", 125.264, 81.000], ["M7", 127.952, 81.000],
    ["M7", 130.640, 81.000], ["M7", 133.328, 81.000], ["M7", 136.144, 81.000], ["M7", 138.832, 81.000],
    ["M7", 141.520, 81.000], ["M7", 144.208, 81.000], ["M7", 146.896, 81.000], ["M7", 149.584, 81.000],
    ["M7", 152.272, 81.000], ["M7", 154.960, 81.000], ["M7", 157.648, 81.000], ["M7", 160.336, 81.000],
    ["M7", 163.024, 81.000], ["M7", 165.776, 81.000], ["M7", 168.464, 81.000], ["M7", 171.152, 81.000],
    ["M7", 172.496, 81.000], ["M7", 173.840, 81.000], ["M7", 175.184, 81.000], ["M7", 176.528, 81.000],
    ["M7", 177.872, 81.000], ["M7", 179.344, 81.000], ["M7", 180.688, 81.000], ["M7", 182.032, 81.000],
    ["M7", 183.376, 81.000], ["M7", 184.720, 81.000], ["M7", 186.064, 81.000], ["M7", 187.408, 81.000],
    ["M7", 188.752, 81.000], ["M7", 190.096, 81.000], ["M7", 191.440, 81.000], ["M7", 192.784, 81.000],
    ["M7", 194.128, 81.000], ["M7", 195.472, 81.000], ["M7", 196.816, 81.000], ["M7", 198.160, 81.000],
    ["M7", 199.504, 81.000], ["M7", 200.848, 81.000], ["M7", 202.192, 81.000], ["M7", 203.536, 81.000],
    ["M7", 204.880, 81.000], ["M7", 206.224, 81.000], ["M7", 207.568, 81.000], ["M7", 208.976, 81.000],
    ["M7", 210.320, 81.000], ["M7", 211.664, 81.000], ["M7", 213.008, 81.000], ["M7", 214.352, 81.000],
    ["M7", 215.696, 81.000], ["M7", 217.040, 81.000], ["M7", 3.728, 102.600], ["M7", 6.544, 102.600],
    ["M7", 9.232, 102.600], ["M7", 11.920, 102.600], ["M7", 14.608, 102.600], ["M7", 17.296, 102.600],
    ["M7", 19.984, 102.600], ["M7", 22.672, 102.600], ["M7", 25.360, 102.600], ["M7", 28.048, 102.600],
    ["M7", 30.736, 102.600], ["M7", 33.424, 102.600], ["M7", 36.176, 102.600], ["M7", 38.864, 102.600],
    ["M7", 41.552, 102.600], ["M7", 44.240, 102.600], ["M7", 46.928, 102.600], ["M7", 49.744, 102.600],
    ["M7", 52.432, 102.600], ["M7", 55.120, 102.600], ["M7", 57.808, 102.600], ["M7", 60.496, 102.600],
    ["M7", 63.184, 102.600], ["M7", 65.872, 102.600], ["M7", 68.560, 102.600], ["M7", 71.248, 102.600],
    ["M7", 73.936, 102.600], ["M7", 76.624, 102.600], ["M7", 79.376, 102.600], ["M7", 82.064, 102.600],
    ["M7", 84.752, 102.600], ["M7", 87.440, 102.600], ["M7", 90.128, 102.600], ["M7", 92.944, 102.600],
    ["M7", 95.632, 102.600], ["M7", 98.320, 102.600], ["M7", 101.008, 102.600], ["M7", 103.696, 102.600],
    ["M7", 106.384, 102.600], ["M7", 109.072, 102.600], ["M7", 111.760, 102.600], ["M7", 114.448, 102.600],
    ["M7", 117.136, 102.600], ["M7", 119.824, 102.600], ["M7", 122.576, 102.600], ["M7", 125.264, 102.600],
    ["M7", 127.952, 102.600], ["M7", 130.640, 102.600], ["M7", 133.328, 102.600], ["M7", 136.144, 102.600],
    ["M7", 138.832, 102.600], ["M7", 141.520, 102.600], ["M7", 144.208, 102.600], ["M7", 146.896, 102.600],
    ["M7", 149.584, 102.600], ["M7", 152.272, 102.600], ["M7", 154.960, 102.600], ["M7", 157.648, 102.600],
    ["M7", 160.336, 102.600], ["M7", 163.024, 102.600], ["M7", 165.776, 102.600], ["M7", 168.464, 102.600],
    ["M7", 171.152, 102.600], ["M7", 172.496, 102.600], ["M7", 173.840, 102.600], ["M7", 175.184, 102.600],
    ["M7", 176.528, 102.600], ["M7", 177.872, 102.600], ["M7", 179.344, 102.600], ["M7", 180.688, 102.600],
    ["M7", 182.032, 102.600], ["M7", 183.376, 102.600], ["M7", 184.720, 102.600], ["M7", 186.064, 102.600],
    ["M7", 187.408, 102.600], ["M7", 188.752, 102.600], ["M7", 190.096, 102.600], ["M7", 191.440, 102.600],
    ["M7", 192.784, 102.600], ["M7", 194.128, 102.600], ["M7", 195.472, 102.600], ["M7", 196.816, 102.600],
    ["M7", 198.160, 102.600], ["M7", 199.504, 102.600], ["M7", 200.848, 102.600], ["M7", 202.192, 102.600],
    ["M7", 203.536, 102.600], ["M7", 204.880, 102.600], ["M7", 206.224, 102.600], ["M7", 207.568, 102.600],
    ["M7", 208.976, 102.600], ["M7", 210.320, 102.600], ["M7", 211.664, 102.600], ["M7", 213.008, 102.600],
    ["M7", 214.352, 102.600], ["M7", 215.696, 102.600], ["M7", 217.040, 102.600], ["M7", 3.728, 124.200],
    ["M7", 6.544, 124.200], ["M7", 9.232, 124.200], ["M7", 11.920, 124.200], ["M7", 14.608, 124.200],
    ["M7", 17.296, 124.200], ["M7", 19.984, 124.200], ["M7", 22.672, 124.200], ["M7", 25.360, 124.200],
    ["M7", 28.048, 124.200], ["M7", 30.736, 124.200], ["M7", 33.424, 124.200], ["M7", 36.176, 124.200],
    ["M7", 38.864, 124.200], ["M7", 41.552, 124.200], ["M7", 44.240, 124.200], ["M7", 46.928, 124.200],
    ["M7", 49.744, 124.200], ["M7", 52.432, 124.200], ["M7", 55.120, 124.200], ["M7", 57.808, 124.200],
    ["M7", 60.496, 124.200], ["M7", 63.184, 124.200], ["M7", 65.872, 124.200], ["M7", 68.560, 124.200],
    ["M7", 71.248, 124.200], ["M7", 73.936, 124.200], ["M7", 76.624, 124.200], ["M7", 79.376, 124.200],
    ["M7", 82.064, 124.200], ["M7", 84.752, 124.200], ["M7", 87.440, 124.200], ["M7", 90.128, 124.200],
    ["M7", 92.944, 124.200], ["M7", 95.632, 124.200], ["M7", 98.320, 124.200], ["M7", 101.008, 124.200],
    ["M7", 103.696, 124.200], ["M7", 106.384, 124.200], ["M7", 109.072, 124.200], ["M7", 111.760, 124.200],
    ["M7", 114.448, 124.200], ["M7", 117.136, 124.200], ["M7", 119.824, 124.200], ["M7", 122.576, 124.200],
    ["M7", 125.264, 124.200], ["M7", 127.952, 124.200], ["M7", 130.640, 124.200], ["M7", 133.328, 124.200],
    ["M7", 136.144, 124.200], ["M7", 138.832, 124.200], ["M7", 141.520, 124.200], ["M7", 144.208, 124.200],
    ["M7", 146.896, 124.200], ["M7", 149.584, 124.200], ["M7", 152.272, 124.200], ["M7", 154.960, 124.200],
    ["M7", 157.648, 124.200], ["M7", 160.336, 124.200], ["M7", 163.024, 124.200], ["M7", 165.776, 124.200],
    ["M7", 168.464, 124.200], ["M7", 171.152, 124.200], ["M7", 172.496, 124.200], ["M7", 173.840, 124.200],
    ["M7", 175.184, 124.200], ["M7", 176.528, 124.200], ["M7", 177.872, 124.200], ["M7", 179.344, 124.200],
    ["M7", 180.688, 124.200], ["M7", 182.032, 124.200], ["M7", 183.376, 124.200], ["M7", 184.720, 124.200],
    ["M7", 186.064, 124.200], ["M7", 187.408, 124.200], ["M7", 188.752, 124.200], ["M7", 190.096, 124.200],
    ["M7", 191.440, 124.200], ["M7", 192.784, 124.200], ["M7", 194.128, 124.200], ["M7", 195.472, 124.200],
    ["M7", 196.816, 124.200], ["M7", 198.160, 124.200], ["M7", 199.504, 124.200], ["M7", 200.848, 124.200],
    ["M7", 202.192, 124.200], ["M7", 203.536, 124.200], ["M7", 204.880, 124.200], ["M7", 206.224, 124.200],
    ["M7", 207.568, 124.200], ["M7", 208.976, 124.200], ["M7", 210.320, 124.200], ["M7", 211.664, 124.200],
    ["M7", 213.008, 124.200], ["M7", 214.352, 124.200], ["M7", 215.696, 124.200], ["M7", 217.040, 124.200],
    ["M7", 218.384, 124.200], ["M7", 219.728, 124.200],
]
# END power sources

# Faults planted in a copy of the project: each must make one of the project's own checks fail
[[fault]]
name = "padding_neighbour"
build = "python3 tests/faults/padding_neighbour.py build/tme/6_place.def build/tme/6_place.def"
command = "python3 scripts/check_padding.py build/tme/6_place.def"
says = "east gap 0.000 um"
needs = ["build/tme/6_place.def"]

[[fault]]
name = "m7_reserved_wire"
build = "python3 tests/faults/m7_reserved_wire.py build/tme/6_place.def build/tme/6_place.def"
command = "python3 scripts/check_m7_tracks.py build/tme/6_place.def"
says = "on reserved track"
needs = ["build/tme/6_place.def"]

[[fault]]
name = "m7_tracks_restored"
build = "python3 tests/faults/m7_tracks_restored.py build/tme/6_place.def build/tme/6_place.def"
command = "python3 scripts/check_m7_tracks.py build/tme/6_place.def"
says = "are not a third"
needs = ["build/tme/6_place.def"]

[[fault]]
name = "macro_orientation"
build = "python3 tests/faults/macro_orientation.py build/tme/6_place.def build/tme/6_place.def"
command = "python3 scripts/check_floorplan.py build/tme/6_place.def"
says = "pins do not face each other"
needs = ["build/tme/6_place.def"]

[[fault]]
name = "macro_keepout"
build = "python3 tests/faults/macro_keepout.py build/tme/6_place.def build/tme/6_place.def"
command = "python3 scripts/check_floorplan.py build/tme/6_place.def"
says = "cells in macro keep-outs"
needs = ["build/tme/6_place.def"]

[[fault]]
name = "pin_side"
build = "python3 tests/faults/pin_side.py build/tme/6_place.def build/tme/6_place.def"
command = "python3 scripts/check_floorplan.py build/tme/6_place.def"
says = "is on the east edge, not west"
needs = ["build/tme/6_place.def"]

[[fault]]
name = "m8_wire"
build = "python3 tests/faults/m8_wire.py build/tme/6_place.def build/tme/6_place.def"
command = "python3 scripts/check_floorplan.py build/tme/6_place.def"
says = "shapes on M8"
needs = ["build/tme/6_place.def"]

[[fault]]
name = "scan_unbalanced"
build = "python3 tests/faults/scan_unbalanced.py build/tme/6_place.def build/tme/6_place.def"
command = "python3 scripts/check_floorplan.py build/tme/6_place.def"
says = "chains are not balanced"
needs = ["build/tme/6_place.def"]

[[fault]]
name = "scan_sync_end"
build = "python3 tests/faults/scan_sync_end.py build/tme/6_place.def build/tme/6_place.def"
command = "python3 scripts/check_floorplan.py build/tme/6_place.def"
says = "ends on a synchroniser's first stage"
needs = ["build/tme/6_place.def"]

[[fault]]
name = "utilization_extra_cells"
build = "python3 tests/faults/utilization_extra_cells.py build/tme/6_place.def build/tme/6_place.def"
command = "python3 scripts/check_utilization.py build/tme/6_place.def --min-util 51 --max-util 58"
says = "above 58"
needs = ["build/tme/6_place.def"]

[[fault]]
name = "slvt_netlist"
build = "python3 tests/faults/slvt_netlist.py build/tme/1_synth.v build/tme/1_synth.v"
command = "python3 scripts/check_slvt.py build/tme/1_synth.v"
says = "SLVT share"
needs = ["build/tme/1_synth.v"]

[[fault]]
name = "clock_trunk_low"
build = "python3 tests/faults/clock_trunk_low.py build/tme/final.def build/tme/final.def"
command = "python3 scripts/check_clock_trunks.py build/tme/final.def"
says = "trunk wires below M6"
needs = ["build/tme/final.def"]

[[fault]]
name = "lone_way_orientation"
build = "python3 tests/faults/lone_way_orientation.py build/tme/6_place.def build/tme/6_place.def"
command = "python3 scripts/check_floorplan.py build/tme/6_place.def"
says = "has its pins east, not west"
needs = ["build/tme/6_place.def"]

[[fault]]
name = "regfile_off_edge"
build = "python3 tests/faults/regfile_off_edge.py build/tme/6_place.def build/tme/6_place.def"
command = "python3 scripts/check_floorplan.py build/tme/6_place.def"
says = "not flush with it"
needs = ["build/tme/6_place.def"]

[[fault]]
name = "pin_span"
build = "python3 tests/faults/pin_span.py build/tme/6_place.def build/tme/6_place.def"
command = "python3 scripts/check_floorplan.py build/tme/6_place.def"
says = "not over channel C"
needs = ["build/tme/6_place.def"]

[[fault]]
name = "macro_pin_offtrack"
build = "python3 tests/faults/macro_pin_offtrack.py build/tme/6_place.def build/tme/6_place.def"
command = "python3 scripts/check_floorplan.py build/tme/6_place.def"
says = "inward of a pin's centre, outside 2 to 8 nm"
needs = ["build/tme/6_place.def"]

[[fault]]
name = "scan_chain_break"
build = "python3 tests/faults/scan_chain_break.py build/netsim/tme/final.v build/netsim/tme/final.v"
command = "make netsim-scan"
says = "chains FAIL"
needs = ["build/netsim/tme/final.v", "build/tme/final.def"]

[[fault]]
name = "unreset_control"
build = "python3 tests/faults/unreset_control.py build/netsim/tme/final.v build/netsim/tme/final.v"
command = "make netsim-reset"
says = "rsp_valid unknown"
needs = ["build/netsim/tme/final.v", "build/tme/final.def"]
