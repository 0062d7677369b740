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

# Scan ports have no function in func; they are held to the tightest core input budget there, apart from chain
# 23, which shifts on fab_clk and has the AHB side's budget of 1.25 ns, as the func SDC gives it
[[timing.port]]
name = "scan_in[23]"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_out[23]"
modes = ["func"]
output_ns = [0.0, 1.25]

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
    ["M7", 3.536, 5.400], ["M7", 6.224, 5.400], ["M7", 8.912, 5.400], ["M7", 11.600, 5.400],
    ["M7", 14.288, 5.400], ["M7", 17.104, 5.400], ["M7", 19.792, 5.400], ["M7", 22.480, 5.400],
    ["M7", 25.168, 5.400], ["M7", 27.856, 5.400], ["M7", 30.544, 5.400], ["M7", 33.232, 5.400],
    ["M7", 35.920, 5.400], ["M7", 38.608, 5.400], ["M7", 41.296, 5.400], ["M7", 43.984, 5.400],
    ["M7", 46.736, 5.400], ["M7", 49.424, 5.400], ["M7", 52.112, 5.400], ["M7", 54.800, 5.400],
    ["M7", 57.488, 5.400], ["M7", 60.304, 5.400], ["M7", 62.992, 5.400], ["M7", 65.680, 5.400],
    ["M7", 68.368, 5.400], ["M7", 71.056, 5.400], ["M7", 73.744, 5.400], ["M7", 76.432, 5.400],
    ["M7", 79.120, 5.400], ["M7", 81.808, 5.400], ["M7", 84.496, 5.400], ["M7", 87.184, 5.400],
    ["M7", 89.936, 5.400], ["M7", 92.624, 5.400], ["M7", 95.312, 5.400], ["M7", 98.000, 5.400],
    ["M7", 100.688, 5.400], ["M7", 103.504, 5.400], ["M7", 106.192, 5.400], ["M7", 108.880, 5.400],
    ["M7", 111.568, 5.400], ["M7", 114.256, 5.400], ["M7", 116.944, 5.400], ["M7", 119.632, 5.400],
    ["M7", 122.320, 5.400], ["M7", 125.008, 5.400], ["M7", 127.696, 5.400], ["M7", 130.384, 5.400],
    ["M7", 133.136, 5.400], ["M7", 135.824, 5.400], ["M7", 138.512, 5.400], ["M7", 141.200, 5.400],
    ["M7", 143.888, 5.400], ["M7", 146.704, 5.400], ["M7", 149.392, 5.400], ["M7", 152.080, 5.400],
    ["M7", 154.768, 5.400], ["M7", 157.456, 5.400], ["M7", 160.144, 5.400], ["M7", 162.832, 5.400],
    ["M7", 165.520, 5.400], ["M7", 168.208, 5.400], ["M7", 170.896, 5.400], ["M7", 173.584, 5.400],
    ["M7", 176.336, 5.400], ["M7", 179.024, 5.400], ["M7", 181.712, 5.400], ["M7", 183.056, 5.400],
    ["M7", 184.400, 5.400], ["M7", 185.744, 5.400], ["M7", 187.088, 5.400], ["M7", 188.432, 5.400],
    ["M7", 189.904, 5.400], ["M7", 191.248, 5.400], ["M7", 192.592, 5.400], ["M7", 193.936, 5.400],
    ["M7", 195.280, 5.400], ["M7", 196.624, 5.400], ["M7", 197.968, 5.400], ["M7", 199.312, 5.400],
    ["M7", 200.656, 5.400], ["M7", 202.000, 5.400], ["M7", 203.344, 5.400], ["M7", 204.688, 5.400],
    ["M7", 206.032, 5.400], ["M7", 207.376, 5.400], ["M7", 208.720, 5.400], ["M7", 210.064, 5.400],
    ["M7", 211.408, 5.400], ["M7", 212.752, 5.400], ["M7", 214.096, 5.400], ["M7", 215.440, 5.400],
    ["M7", 216.784, 5.400], ["M7", 218.128, 5.400], ["M7", 219.536, 5.400], ["M7", 220.880, 5.400],
    ["M7", 222.224, 5.400], ["M7", 223.568, 5.400], ["M7", 224.912, 5.400], ["M7", 226.256, 5.400],
    ["M7", 227.600, 5.400], ["M7", 228.944, 5.400], ["M7", 230.288, 5.400], ["M7", 231.632, 5.400],
    ["M7", 3.536, 27.000], ["M7", 6.224, 27.000], ["M7", 8.912, 27.000], ["M7", 11.600, 27.000],
    ["M7", 14.288, 27.000], ["M7", 17.104, 27.000], ["M7", 19.792, 27.000], ["M7", 22.480, 27.000],
    ["M7", 25.168, 27.000], ["M7", 27.856, 27.000], ["M7", 30.544, 27.000], ["M7", 33.232, 27.000],
    ["M7", 35.920, 27.000], ["M7", 38.608, 27.000], ["M7", 41.296, 27.000], ["M7", 43.984, 27.000],
    ["M7", 46.736, 27.000], ["M7", 49.424, 27.000], ["M7", 52.112, 27.000], ["M7", 54.800, 27.000],
    ["M7", 57.488, 27.000], ["M7", 60.304, 27.000], ["M7", 62.992, 27.000], ["M7", 65.680, 27.000],
    ["M7", 68.368, 27.000], ["M7", 71.056, 27.000], ["M7", 73.744, 27.000], ["M7", 76.432, 27.000],
    ["M7", 79.120, 27.000], ["M7", 81.808, 27.000], ["M7", 84.496, 27.000], ["M7", 87.184, 27.000],
    ["M7", 89.936, 27.000], ["M7", 92.624, 27.000], ["M7", 95.312, 27.000], ["M7", 98.000, 27.000],
    ["M7", 100.688, 27.000], ["M7", 103.504, 27.000], ["M7", 106.192, 27.000], ["M7", 108.880, 27.000],
    ["M7", 111.568, 27.000], ["M7", 114.256, 27.000], ["M7", 116.944, 27.000], ["M7", 119.632, 27.000],
    ["M7", 122.320, 27.000], ["M7", 125.008, 27.000], ["M7", 127.696, 27.000], ["M7", 130.384, 27.000],
    ["M7", 133.136, 27.000], ["M7", 135.824, 27.000], ["M7", 138.512, 27.000], ["M7", 141.200, 27.000],
    ["M7", 143.888, 27.000], ["M7", 146.704, 27.000], ["M7", 149.392, 27.000], ["M7", 152.080, 27.000],
    ["M7", 154.768, 27.000], ["M7", 157.456, 27.000], ["M7", 160.144, 27.000], ["M7", 162.832, 27.000],
    ["M7", 165.520, 27.000], ["M7", 168.208, 27.000], ["M7", 170.896, 27.000], ["M7", 173.584, 27.000],
    ["M7", 176.336, 27.000], ["M7", 179.024, 27.000], ["M7", 181.712, 27.000], ["M7", 183.056, 27.000],
    ["M7", 184.400, 27.000], ["M7", 185.744, 27.000], ["M7", 187.088, 27.000], ["M7", 188.432, 27.000],
    ["M7", 189.904, 27.000], ["M7", 191.248, 27.000], ["M7", 192.592, 27.000], ["M7", 193.936, 27.000],
    ["M7", 195.280, 27.000], ["M7", 196.624, 27.000], ["M7", 197.968, 27.000], ["M7", 199.312, 27.000],
    ["M7", 200.656, 27.000], ["M7", 202.000, 27.000], ["M7", 203.344, 27.000], ["M7", 204.688, 27.000],
    ["M7", 206.032, 27.000], ["M7", 207.376, 27.000], ["M7", 208.720, 27.000], ["M7", 210.064, 27.000],
    ["M7", 211.408, 27.000], ["M7", 212.752, 27.000], ["M7", 214.096, 27.000], ["M7", 215.440, 27.000],
    ["M7", 216.784, 27.000], ["M7", 218.128, 27.000], ["M7", 219.536, 27.000], ["M7", 220.880, 27.000],
    ["M7", 222.224, 27.000], ["M7", 223.568, 27.000], ["M7", 224.912, 27.000], ["M7", 226.256, 27.000],
    ["M7", 227.600, 27.000], ["M7", 228.944, 27.000], ["M7", 230.288, 27.000], ["M7", 231.632, 27.000],
    ["M7", 3.536, 48.600], ["M7", 6.224, 48.600], ["M7", 8.912, 48.600], ["M7", 11.600, 48.600],
    ["M7", 14.288, 48.600], ["M7", 17.104, 48.600], ["M7", 19.792, 48.600], ["M7", 22.480, 48.600],
    ["M7", 25.168, 48.600], ["M7", 27.856, 48.600], ["M7", 30.544, 48.600], ["M7", 33.232, 48.600],
    ["M7", 35.920, 48.600], ["M7", 38.608, 48.600], ["M7", 41.296, 48.600], ["M7", 43.984, 48.600],
    ["M7", 46.736, 48.600], ["M7", 49.424, 48.600], ["M7", 52.112, 48.600], ["M7", 54.800, 48.600],
    ["M7", 57.488, 48.600], ["M7", 60.304, 48.600], ["M7", 62.992, 48.600], ["M7", 65.680, 48.600],
    ["M7", 68.368, 48.600], ["M7", 71.056, 48.600], ["M7", 73.744, 48.600], ["M7", 76.432, 48.600],
    ["M7", 79.120, 48.600], ["M7", 81.808, 48.600], ["M7", 84.496, 48.600], ["M7", 87.184, 48.600],
    ["M7", 89.936, 48.600], ["M7", 92.624, 48.600], ["M7", 95.312, 48.600], ["M7", 98.000, 48.600],
    ["M7", 100.688, 48.600], ["M7", 103.504, 48.600], ["M7", 106.192, 48.600], ["M7", 108.880, 48.600],
    ["M7", 111.568, 48.600], ["M7", 114.256, 48.600], ["M7", 116.944, 48.600], ["M7", 119.632, 48.600],
    ["M7", 122.320, 48.600], ["M7", 125.008, 48.600], ["M7", 127.696, 48.600], ["M7", 130.384, 48.600],
    ["M7", 133.136, 48.600], ["M7", 135.824, 48.600], ["M7", 138.512, 48.600], ["M7", 141.200, 48.600],
    ["M7", 143.888, 48.600], ["M7", 146.704, 48.600], ["M7", 149.392, 48.600], ["M7", 152.080, 48.600],
    ["M7", 154.768, 48.600], ["M7", 157.456, 48.600], ["M7", 160.144, 48.600], ["M7", 162.832, 48.600],
    ["M7", 165.520, 48.600], ["M7", 168.208, 48.600], ["M7", 170.896, 48.600], ["M7", 173.584, 48.600],
    ["M7", 176.336, 48.600], ["M7", 179.024, 48.600], ["M7", 181.712, 48.600], ["M7", 183.056, 48.600],
    ["M7", 184.400, 48.600], ["M7", 185.744, 48.600], ["M7", 187.088, 48.600], ["M7", 188.432, 48.600],
    ["M7", 189.904, 48.600], ["M7", 191.248, 48.600], ["M7", 192.592, 48.600], ["M7", 193.936, 48.600],
    ["M7", 195.280, 48.600], ["M7", 196.624, 48.600], ["M7", 197.968, 48.600], ["M7", 199.312, 48.600],
    ["M7", 200.656, 48.600], ["M7", 202.000, 48.600], ["M7", 203.344, 48.600], ["M7", 204.688, 48.600],
    ["M7", 206.032, 48.600], ["M7", 207.376, 48.600], ["M7", 208.720, 48.600], ["M7", 210.064, 48.600],
    ["M7", 211.408, 48.600], ["M7", 212.752, 48.600], ["M7", 214.096, 48.600], ["M7", 215.440, 48.600],
    ["M7", 216.784, 48.600], ["M7", 218.128, 48.600], ["M7", 219.536, 48.600], ["M7", 220.880, 48.600],
    ["M7", 222.224, 48.600], ["M7", 223.568, 48.600], ["M7", 224.912, 48.600], ["M7", 226.256, 48.600],
    ["M7", 227.600, 48.600], ["M7", 228.944, 48.600], ["M7", 230.288, 48.600], ["M7", 231.632, 48.600],
    ["M7", 233.104, 48.600], ["M7", 3.536, 70.200], ["M7", 6.224, 70.200], ["M7", 8.912, 70.200],
    ["M7", 11.600, 70.200], ["M7", 14.288, 70.200], ["M7", 17.104, 70.200], ["M7", 19.792, 70.200],
    ["M7", 22.480, 70.200], ["M7", 25.168, 70.200], ["M7", 27.856, 70.200], ["M7", 30.544, 70.200],
    ["M7", 33.232, 70.200], ["M7", 35.920, 70.200], ["M7", 38.608, 70.200], ["M7", 41.296, 70.200],
    ["M7", 43.984, 70.200], ["M7", 46.736, 70.200], ["M7", 49.424, 70.200], ["M7", 52.112, 70.200],
    ["M7", 54.800, 70.200], ["M7", 57.488, 70.200], ["M7", 60.304, 70.200], ["M7", 62.992, 70.200],
    ["M7", 65.680, 70.200], ["M7", 68.368, 70.200], ["M7", 71.056, 70.200], ["M7", 73.744, 70.200],
    ["M7", 76.432, 70.200], ["M7", 79.120, 70.200], ["M7", 81.808, 70.200], ["M7", 84.496, 70.200],
    ["M7", 87.184, 70.200], ["M7", 89.936, 70.200], ["M7", 92.624, 70.200], ["M7", 95.312, 70.200],
    ["M7", 98.000, 70.200], ["M7", 100.688, 70.200], ["M7", 103.504, 70.200], ["M7", 106.192, 70.200],
    ["M7", 108.880, 70.200], ["M7", 111.568, 70.200], ["M7", 114.256, 70.200], ["M7", 116.944, 70.200],
    ["M7", 119.632, 70.200], ["M7", 122.320, 70.200], ["M7", 125.008, 70.200], ["M7", 127.696, 70.200],
    ["M7", 130.384, 70.200], ["M7", 133.136, 70.200], ["M7", 135.824, 70.200], ["M7", 138.512, 70.200],
    ["M7", 141.200, 70.200], ["M7", 143.888, 70.200], ["M7", 146.704, 70.200], ["M7", 149.392, 70.200],
    ["M7", 152.080, 70.200], ["M7", 154.768, 70.200], ["M7", 157.456, 70.200], ["M7", 160.144, 70.200],
    ["M7", 162.832, 70.200], ["M7", 165.520, 70.200], ["M7", 168.208, 70.200], ["M7", 170.896, 70.200],
    ["M7", 173.584, 70.200], ["M7", 176.336, 70.200], ["M7", 179.024, 70.200], ["M7", 181.712, 70.200],
    ["M7", 183.056, 70.200], ["M7", 184.400, 70.200], ["M7", 185.744, 70.200], ["M7", 187.088, 70.200],
    ["M7", 188.432, 70.200], ["M7", 189.904, 70.200], ["M7", 191.248, 70.200], ["M7", 192.592, 70.200],
    ["M7", 193.936, 70.200], ["M7", 195.280, 70.200], ["M7", 196.624, 70.200], ["M7", 197.968, 70.200],
    ["M7", 199.312, 70.200], ["M7", 200.656, 70.200], ["M7", 202.000, 70.200], ["M7", 203.344, 70.200],
    ["M7", 204.688, 70.200], ["M7", 206.032, 70.200], ["M7", 207.376, 70.200], ["M7", 208.720, 70.200],
    ["M7", 210.064, 70.200], ["M7", 211.408, 70.200], ["M7", 212.752, 70.200], ["M7", 214.096, 70.200],
    ["M7", 215.440, 70.200], ["M7", 216.784, 70.200], ["M7", 218.128, 70.200], ["M7", 219.536, 70.200],
    ["M7", 220.880, 70.200], ["M7", 222.224, 70.200], ["M7", 223.568, 70.200], ["M7", 224.912, 70.200],
    ["M7", 226.256, 70.200], ["M7", 227.600, 70.200], ["M7", 228.944, 70.200], ["M7", 230.288, 70.200],
    ["M7", 231.632, 70.200], ["M7", 233.104, 70.200], ["M7", 3.536, 91.800], ["M7", 6.224, 91.800],
    ["M7", 8.912, 91.800], ["M7", 11.600, 91.800], ["M7", 14.288, 91.800], ["M7", 17.104, 91.800],
    ["M7", 19.792, 91.800], ["M7", 22.480, 91.800], ["M7", 25.168, 91.800], ["M7", 27.856, 91.800],
    ["M7", 30.544, 91.800], ["M7", 33.232, 91.800], ["M7", 35.920, 91.800], ["M7", 38.608, 91.800],
    ["M7", 41.296, 91.800], ["M7", 43.984, 91.800], ["M7", 46.736, 91.800], ["M7", 49.424, 91.800],
    ["M7", 52.112, 91.800], ["M7", 54.800, 91.800], ["M7", 57.488, 91.800], ["M7", 60.304, 91.800],
    ["M7", 62.992, 91.800], ["M7", 65.680, 91.800], ["M7", 68.368, 91.800], ["M7", 71.056, 91.800],
    ["M7", 73.744, 91.800], ["M7", 76.432, 91.800], ["M7", 79.120, 91.800], ["M7", 81.808, 91.800],
    ["M7", 84.496, 91.800], ["M7", 87.184, 91.800], ["M7", 89.936, 91.800], ["M7", 92.624, 91.800],
    ["M7", 95.312, 91.800], ["M7", 98.000, 91.800], ["M7", 100.688, 91.800], ["M7", 103.504, 91.800],
    ["M7", 106.192, 91.800], ["M7", 108.880, 91.800], ["M7", 111.568, 91.800], ["M7", 114.256, 91.800],
    ["M7", 116.944, 91.800], ["M7", 119.632, 91.800], ["M7", 122.320, 91.800], ["M7", 125.008, 91.800],
    ["M7", 127.696, 91.800], ["M7", 130.384, 91.800], ["M7", 133.136, 91.800], ["M7", 135.824, 91.800],
    ["M7", 138.512, 91.800], ["M7", 141.200, 91.800], ["M7", 143.888, 91.800], ["M7", 146.704, 91.800],
    ["M7", 149.392, 91.800], ["M7", 152.080, 91.800], ["M7", 154.768, 91.800], ["M7", 157.456, 91.800],
    ["M7", 160.144, 91.800], ["M7", 162.832, 91.800], ["M7", 165.520, 91.800], ["M7", 168.208, 91.800],
    ["M7", 170.896, 91.800], ["M7", 173.584, 91.800], ["M7", 176.336, 91.800], ["M7", 179.024, 91.800],
    ["M7", 181.712, 91.800], ["M7", 183.056, 91.800], ["M7", 184.400, 91.800], ["M7", 185.744, 91.800],
    ["M7", 187.088, 91.800], ["M7", 188.432, 91.800], ["M7", 189.904, 91.800], ["M7", 191.248, 91.800],
    ["M7", 192.592, 91.800], ["M7", 193.936, 91.800], ["M7", 195.280, 91.800], ["M7", 196.624, 91.800],
    ["M7", 197.968, 91.800], ["M7", 199.312, 91.800], ["M7", 200.656, 91.800], ["M7", 202.000, 91.800],
    ["M7", 203.344, 91.800], ["M7", 204.688, 91.800], ["M7", 206.032, 91.800], ["M7", 207.376, 91.800],
    ["M7", 208.720, 91.800], ["M7", 210.064, 91.800], ["M7", 211.408, 91.800], ["M7", 212.752, 91.800],
    ["M7", 214.096, 91.800], ["M7", 215.440, 91.800], ["M7", 216.784, 91.800], ["M7", 218.128, 91.800],
    ["M7", 219.536, 91.800], ["M7", 220.880, 91.800], ["M7", 222.224, 91.800], ["M7", 223.568, 91.800],
    ["M7", 224.912, 91.800], ["M7", 226.256, 91.800], ["M7", 227.600, 91.800], ["M7", 228.944, 91.800],
    ["M7", 230.288, 91.800], ["M7", 231.632, 91.800], ["M7", 233.104, 91.800], ["M7", 3.536, 113.400],
    ["M7", 6.224, 113.400], ["M7", 8.912, 113.400], ["M7", 11.600, 113.400], ["M7", 14.288, 113.400],
    ["M7", 17.104, 113.400], ["M7", 19.792, 113.400], ["M7", 22.480, 113.400], ["M7", 25.168, 113.400],
    ["M7", 27.856, 113.400], ["M7", 30.544, 113.400], ["M7", 33.232, 113.400], ["M7", 35.920, 113.400],
    ["M7", 38.608, 113.400], ["M7", 41.296, 113.400], ["M7", 43.984, 113.400], ["M7", 46.736, 113.400],
    ["M7", 49.424, 113.400], ["M7", 52.112, 113.400], ["M7", 54.800, 113.400], ["M7", 57.488, 113.400],
    ["M7", 60.304, 113.400], ["M7", 62.992, 113.400], ["M7", 65.680, 113.400], ["M7", 68.368, 113.400],
    ["M7", 71.056, 113.400], ["M7", 73.744, 113.400], ["M7", 76.432, 113.400], ["M7", 79.120, 113.400],
    ["M7", 81.808, 113.400], ["M7", 84.496, 113.400], ["M7", 87.184, 113.400], ["M7", 89.936, 113.400],
    ["M7", 92.624, 113.400], ["M7", 95.312, 113.400], ["M7", 98.000, 113.400], ["M7", 100.688, 113.400],
    ["M7", 103.504, 113.400], ["M7", 106.192, 113.400], ["M7", 108.880, 113.400], ["M7", 111.568, 113.400],
    ["M7", 114.256, 113.400], ["M7", 116.944, 113.400], ["M7", 119.632, 113.400], ["M7", 122.320, 113.400],
    ["M7", 125.008, 113.400], ["M7", 127.696, 113.400], ["M7", 130.384, 113.400], ["M7", 133.136, 113.400],
    ["M7", 135.824, 113.400], ["M7", 138.512, 113.400], ["M7", 141.200, 113.400], ["M7", 143.888, 113.400],
    ["M7", 146.704, 113.400], ["M7", 149.392, 113.400], ["M7", 152.080, 113.400], ["M7", 154.768, 113.400],
    ["M7", 157.456, 113.400], ["M7", 160.144, 113.400], ["M7", 162.832, 113.400], ["M7", 165.520, 113.400],
    ["M7", 168.208, 113.400], ["M7", 170.896, 113.400], ["M7", 173.584, 113.400], ["M7", 176.336, 113.400],
    ["M7", 179.024, 113.400], ["M7", 181.712, 113.400], ["M7", 183.056, 113.400], ["M7", 184.400, 113.400],
    ["M7", 185.744, 113.400], ["M7", 187.088, 113.400], ["M7", 188.432, 113.400], ["M7", 189.904, 113.400],
    ["M7", 191.248, 113.400], ["M7", 192.592, 113.400], ["M7", 193.936, 113.400], ["M7", 195.280, 113.400],
    ["M7", 196.624, 113.400], ["M7", 197.968, 113.400], ["M7", 199.312, 113.400], ["M7", 200.656, 113.400],
    ["M7", 202.000, 113.400], ["M7", 203.344, 113.400], ["M7", 204.688, 113.400], ["M7", 206.032, 113.400],
    ["M7", 207.376, 113.400], ["M7", 208.720, 113.400], ["M7", 210.064, 113.400], ["M7", 211.408, 113.400],
    ["M7", 212.752, 113.400], ["M7", 214.096, 113.400], ["M7", 215.440, 113.400], ["M7", 216.784, 113.400],
    ["M7", 218.128, 113.400], ["M7", 219.536, 113.400], ["M7", 220.880, 113.400], ["M7", 222.224, 113.400],
    ["M7", 223.568, 113.400], ["M7", 224.912, 113.400], ["M7", 226.256, 113.400], ["M7", 227.600, 113.400],
    ["M7", 228.944, 113.400], ["M7", 230.288, 113.400], ["M7", 231.632, 113.400], ["M7", 3.536, 135.000],
    ["M7", 6.224, 135.000], ["M7", 8.912, 135.000], ["M7", 11.600, 135.000], ["M7", 14.288, 135.000],
    ["M7", 17.104, 135.000], ["M7", 19.792, 135.000], ["M7", 22.480, 135.000], ["M7", 25.168, 135.000],
    ["M7", 27.856, 135.000], ["M7", 30.544, 135.000], ["M7", 33.232, 135.000], ["M7", 35.920, 135.000],
    ["M7", 38.608, 135.000], ["M7", 41.296, 135.000], ["M7", 43.984, 135.000], ["M7", 46.736, 135.000],
    ["M7", 49.424, 135.000], ["M7", 52.112, 135.000], ["M7", 54.800, 135.000], ["M7", 57.488, 135.000],
    ["M7", 60.304, 135.000], ["M7", 62.992, 135.000], ["M7", 65.680, 135.000], ["M7", 68.368, 135.000],
    ["M7", 71.056, 135.000], ["M7", 73.744, 135.000], ["M7", 76.432, 135.000], ["M7", 79.120, 135.000],
    ["M7", 81.808, 135.000], ["M7", 84.496, 135.000], ["M7", 87.184, 135.000], ["M7", 89.936, 135.000],
    ["M7", 92.624, 135.000], ["M7", 95.312, 135.000], ["M7", 98.000, 135.000], ["M7", 100.688, 135.000],
    ["M7", 103.504, 135.000], ["M7", 106.192, 135.000], ["M7", 108.880, 135.000], ["M7", 111.568, 135.000],
    ["M7", 114.256, 135.000], ["M7", 116.944, 135.000], ["M7", 119.632, 135.000], ["M7", 122.320, 135.000],
    ["M7", 125.008, 135.000], ["M7", 127.696, 135.000], ["M7", 130.384, 135.000], ["M7", 133.136, 135.000],
    ["M7", 135.824, 135.000], ["M7", 138.512, 135.000], ["M7", 141.200, 135.000], ["M7", 143.888, 135.000],
    ["M7", 146.704, 135.000], ["M7", 149.392, 135.000], ["M7", 152.080, 135.000], ["M7", 154.768, 135.000],
    ["M7", 157.456, 135.000], ["M7", 160.144, 135.000], ["M7", 162.832, 135.000], ["M7", 165.520, 135.000],
    ["M7", 168.208, 135.000], ["M7", 170.896, 135.000], ["M7", 173.584, 135.000], ["M7", 176.336, 135.000],
    ["M7", 179.024, 135.000], ["M7", 181.712, 135.000], ["M7", 183.056, 135.000], ["M7", 184.400, 135.000],
    ["M7", 185.744, 135.000], ["M7", 187.088, 135.000], ["M7", 188.432, 135.000], ["M7", 189.904, 135.000],
    ["M7", 191.248, 135.000], ["M7", 192.592, 135.000], ["M7", 193.936, 135.000], ["M7", 195.280, 135.000],
    ["M7", 196.624, 135.000], ["M7", 197.968, 135.000], ["M7", 199.312, 135.000], ["M7", 200.656, 135.000],
    ["M7", 202.000, 135.000], ["M7", 203.344, 135.000], ["M7", 204.688, 135.000], ["M7", 206.032, 135.000],
    ["M7", 207.376, 135.000], ["M7", 208.720, 135.000], ["M7", 210.064, 135.000], ["M7", 211.408, 135.000],
    ["M7", 212.752, 135.000], ["M7", 214.096, 135.000], ["M7", 215.440, 135.000], ["M7", 216.784, 135.000],
    ["M7", 218.128, 135.000], ["M7", 219.536, 135.000], ["M7", 220.880, 135.000], ["M7", 222.224, 135.000],
    ["M7", 223.568, 135.000], ["M7", 224.912, 135.000], ["M7", 226.256, 135.000], ["M7", 227.600, 135.000],
    ["M7", 228.944, 135.000], ["M7", 230.288, 135.000], ["M7", 231.632, 135.000],
]
sources.VSS = [
    ["M7", 3.344, 16.200], ["M7", 6.032, 16.200], ["M7", 8.720, 16.200], ["M7", 11.408, 16.200],
    ["M7", 14.096, 16.200], ["M7", 16.912, 16.200], ["M7", 19.600, 16.200], ["M7", 22.288, 16.200],
    ["M7", 24.976, 16.200], ["M7", 27.664, 16.200], ["M7", 30.352, 16.200], ["M7", 33.040, 16.200],
    ["M7", 35.728, 16.200], ["M7", 38.416, 16.200], ["M7", 41.104, 16.200], ["M7", 43.792, 16.200],
    ["M7", 46.544, 16.200], ["M7", 49.232, 16.200], ["M7", 51.920, 16.200], ["M7", 54.608, 16.200],
    ["M7", 57.296, 16.200], ["M7", 60.112, 16.200], ["M7", 62.800, 16.200], ["M7", 65.488, 16.200],
    ["M7", 68.176, 16.200], ["M7", 70.864, 16.200], ["M7", 73.552, 16.200], ["M7", 76.240, 16.200],
    ["M7", 78.928, 16.200], ["M7", 81.616, 16.200], ["M7", 84.304, 16.200], ["M7", 86.992, 16.200],
    ["M7", 89.744, 16.200], ["M7", 92.432, 16.200], ["M7", 95.120, 16.200], ["M7", 97.808, 16.200],
    ["M7", 100.496, 16.200], ["M7", 103.312, 16.200], ["M7", 106.000, 16.200], ["M7", 108.688, 16.200],
    ["M7", 111.376, 16.200], ["M7", 114.064, 16.200], ["M7", 116.752, 16.200], ["M7", 119.440, 16.200],
    ["M7", 122.128, 16.200], ["M7", 124.816, 16.200], ["M7", 127.504, 16.200], ["M7", 130.192, 16.200],
    ["M7", 132.944, 16.200], ["M7", 135.632, 16.200], ["M7", 138.320, 16.200], ["M7", 141.008, 16.200],
    ["M7", 143.696, 16.200], ["M7", 146.512, 16.200], ["M7", 149.200, 16.200], ["M7", 151.888, 16.200],
    ["M7", 154.576, 16.200], ["M7", 157.264, 16.200], ["M7", 159.952, 16.200], ["M7", 162.640, 16.200],
    ["M7", 165.328, 16.200], ["M7", 168.016, 16.200], ["M7", 170.704, 16.200], ["M7", 173.392, 16.200],
    ["M7", 176.144, 16.200], ["M7", 178.832, 16.200], ["M7", 181.520, 16.200], ["M7", 182.864, 16.200],
    ["M7", 184.208, 16.200], ["M7", 185.552, 16.200], ["M7", 186.896, 16.200], ["M7", 188.240, 16.200],
    ["M7", 189.712, 16.200], ["M7", 191.056, 16.200], ["M7", 192.400, 16.200], ["M7", 193.744, 16.200],
    ["M7", 195.088, 16.200], ["M7", 196.432, 16.200], ["M7", 197.776, 16.200], ["M7", 199.120, 16.200],
    ["M7", 200.464, 16.200], ["M7", 201.808, 16.200], ["M7", 203.152, 16.200], ["M7", 204.496, 16.200],
    ["M7", 205.840, 16.200], ["M7", 207.184, 16.200], ["M7", 208.528, 16.200], ["M7", 209.872, 16.200],
    ["M7", 211.216, 16.200], ["M7", 212.560, 16.200], ["M7", 213.904, 16.200], ["M7", 215.248, 16.200],
    ["M7", 216.592, 16.200], ["M7", 217.936, 16.200], ["M7", 219.344, 16.200], ["M7", 220.688, 16.200],
    ["M7", 222.032, 16.200], ["M7", 223.376, 16.200], ["M7", 224.720, 16.200], ["M7", 226.064, 16.200],
    ["M7", 227.408, 16.200], ["M7", 228.752, 16.200], ["M7", 230.096, 16.200], ["M7", 231.440, 16.200],
    ["M7", 3.344, 37.800], ["M7", 6.032, 37.800], ["M7", 8.720, 37.800], ["M7", 11.408, 37.800],
    ["M7", 14.096, 37.800], ["M7", 16.912, 37.800], ["M7", 19.600, 37.800], ["M7", 22.288, 37.800],
    ["M7", 24.976, 37.800], ["M7", 27.664, 37.800], ["M7", 30.352, 37.800], ["M7", 33.040, 37.800],
    ["M7", 35.728, 37.800], ["M7", 38.416, 37.800], ["M7", 41.104, 37.800], ["M7", 43.792, 37.800],
    ["M7", 46.544, 37.800], ["M7", 49.232, 37.800], ["M7", 51.920, 37.800], ["M7", 54.608, 37.800],
    ["M7", 57.296, 37.800], ["M7", 60.112, 37.800], ["M7", 62.800, 37.800], ["M7", 65.488, 37.800],
    ["M7", 68.176, 37.800], ["M7", 70.864, 37.800], ["M7", 73.552, 37.800], ["M7", 76.240, 37.800],
    ["M7", 78.928, 37.800], ["M7", 81.616, 37.800], ["M7", 84.304, 37.800], ["M7", 86.992, 37.800],
    ["M7", 89.744, 37.800], ["M7", 92.432, 37.800], ["M7", 95.120, 37.800], ["M7", 97.808, 37.800],
    ["M7", 100.496, 37.800], ["M7", 103.312, 37.800], ["M7", 106.000, 37.800], ["M7", 108.688, 37.800],
    ["M7", 111.376, 37.800], ["M7", 114.064, 37.800], ["M7", 116.752, 37.800], ["M7", 119.440, 37.800],
    ["M7", 122.128, 37.800], ["M7", 124.816, 37.800], ["M7", 127.504, 37.800], ["M7", 130.192, 37.800],
    ["M7", 132.944, 37.800], ["M7", 135.632, 37.800], ["M7", 138.320, 37.800], ["M7", 141.008, 37.800],
    ["M7", 143.696, 37.800], ["M7", 146.512, 37.800], ["M7", 149.200, 37.800], ["M7", 151.888, 37.800],
    ["M7", 154.576, 37.800], ["M7", 157.264, 37.800], ["M7", 159.952, 37.800], ["M7", 162.640, 37.800],
    ["M7", 165.328, 37.800], ["M7", 168.016, 37.800], ["M7", 170.704, 37.800], ["M7", 173.392, 37.800],
    ["M7", 176.144, 37.800], ["M7", 178.832, 37.800], ["M7", 181.520, 37.800], ["M7", 182.864, 37.800],
    ["M7", 184.208, 37.800], ["M7", 185.552, 37.800], ["M7", 186.896, 37.800], ["M7", 188.240, 37.800],
    ["M7", 189.712, 37.800], ["M7", 191.056, 37.800], ["M7", 192.400, 37.800], ["M7", 193.744, 37.800],
    ["M7", 195.088, 37.800], ["M7", 196.432, 37.800], ["M7", 197.776, 37.800], ["M7", 199.120, 37.800],
    ["M7", 200.464, 37.800], ["M7", 201.808, 37.800], ["M7", 203.152, 37.800], ["M7", 204.496, 37.800],
    ["M7", 205.840, 37.800], ["M7", 207.184, 37.800], ["M7", 208.528, 37.800], ["M7", 209.872, 37.800],
    ["M7", 211.216, 37.800], ["M7", 212.560, 37.800], ["M7", 213.904, 37.800], ["M7", 215.248, 37.800],
    ["M7", 216.592, 37.800], ["M7", 217.936, 37.800], ["M7", 219.344, 37.800], ["M7", 220.688, 37.800],
    ["M7", 222.032, 37.800], ["M7", 223.376, 37.800], ["M7", 224.720, 37.800], ["M7", 226.064, 37.800],
    ["M7", 227.408, 37.800], ["M7", 228.752, 37.800], ["M7", 230.096, 37.800], ["M7", 231.440, 37.800],
    ["M7", 232.912, 37.800], ["M7", 3.344, 59.400], ["M7", 6.032, 59.400], ["M7", 8.720, 59.400],
    ["M7", 11.408, 59.400], ["M7", 14.096, 59.400], ["M7", 16.912, 59.400], ["M7", 19.600, 59.400],
    ["M7", 22.288, 59.400], ["M7", 24.976, 59.400], ["M7", 27.664, 59.400], ["M7", 30.352, 59.400],
    ["M7", 33.040, 59.400], ["M7", 35.728, 59.400], ["M7", 38.416, 59.400], ["M7", 41.104, 59.400],
    ["M7", 43.792, 59.400], ["M7", 46.544, 59.400], ["M7", 49.232, 59.400], ["M7", 51.920, 59.400],
    ["M7", 54.608, 59.400], ["M7", 57.296, 59.400], ["M7", 60.112, 59.400], ["M7", 62.800, 59.400],
    ["M7", 65.488, 59.400], ["M7", 68.176, 59.400], ["M7", 70.864, 59.400], ["M7", 73.552, 59.400],
    ["M7", 76.240, 59.400], ["M7", 78.928, 59.400], ["M7", 81.616, 59.400], ["M7", 84.304, 59.400],
    ["M7", 86.992, 59.400], ["M7", 89.744, 59.400], ["M7", 92.432, 59.400], ["M7", 95.120, 59.400],
    ["M7", 97.808, 59.400], ["M7", 100.496, 59.400], ["M7", 103.312, 59.400], ["M7", 106.000, 59.400],
    ["M7", 108.688, 59.400], ["M7", 111.376, 59.400], ["M7", 114.064, 59.400], ["M7", 116.752, 59.400],
    ["M7", 119.440, 59.400], ["M7", 122.128, 59.400], ["M7", 124.816, 59.400], ["M7", 127.504, 59.400],
    ["M7", 130.192, 59.400], ["M7", 132.944, 59.400], ["M7", 135.632, 59.400], ["M7", 138.320, 59.400],
    ["M7", 141.008, 59.400], ["M7", 143.696, 59.400], ["M7", 146.512, 59.400], ["M7", 149.200, 59.400],
    ["M7", 151.888, 59.400], ["M7", 154.576, 59.400], ["M7", 157.264, 59.400], ["M7", 159.952, 59.400],
    ["M7", 162.640, 59.400], ["M7", 165.328, 59.400], ["M7", 168.016, 59.400], ["M7", 170.704, 59.400],
    ["M7", 173.392, 59.400], ["M7", 176.144, 59.400], ["M7", 178.832, 59.400], ["M7", 181.520, 59.400],
    ["M7", 182.864, 59.400], ["M7", 184.208, 59.400], ["M7", 185.552, 59.400], ["M7", 186.896, 59.400],
    ["M7", 188.240, 59.400], ["M7", 189.712, 59.400], ["M7", 191.056, 59.400], ["M7", 192.400, 59.400],
    ["M7", 193.744, 59.400], ["M7", 195.088, 59.400], ["M7", 196.432, 59.400], ["M7", 197.776, 59.400],
    ["M7", 199.120, 59.400], ["M7", 200.464, 59.400], ["M7", 201.808, 59.400], ["M7", 203.152, 59.400],
    ["M7", 204.496, 59.400], ["M7", 205.840, 59.400], ["M7", 207.184, 59.400], ["M7", 208.528, 59.400],
    ["M7", 209.872, 59.400], ["M7", 211.216, 59.400], ["M7", 212.560, 59.400], ["M7", 213.904, 59.400],
    ["M7", 215.248, 59.400], ["M7", 216.592, 59.400], ["M7", 217.936, 59.400], ["M7", 219.344, 59.400],
    ["M7", 220.688, 59.400], ["M7", 222.032, 59.400], ["M7", 223.376, 59.400], ["M7", 224.720, 59.400],
    ["M7", 226.064, 59.400], ["M7", 227.408, 59.400], ["M7", 228.752, 59.400], ["M7", 230.096, 59.400],
    ["M7", 231.440, 59.400], ["M7", 232.912, 59.400], ["M7", 3.344, 81.000], ["M7", 6.032, 81.000],
    ["M7", 8.720, 81.000], ["M7", 11.408, 81.000], ["M7", 14.096, 81.000], ["M7", 16.912, 81.000],
    ["M7", 19.600, 81.000], ["M7", 22.288, 81.000], ["M7", 24.976, 81.000], ["M7", 27.664, 81.000],
    ["M7", 30.352, 81.000], ["M7", 33.040, 81.000], ["M7", 35.728, 81.000], ["M7", 38.416, 81.000],
    ["M7", 41.104, 81.000], ["M7", 43.792, 81.000], ["M7", 46.544, 81.000], ["M7", 49.232, 81.000],
    ["M7", 51.920, 81.000], ["M7", 54.608, 81.000], ["M7", 57.296, 81.000], ["M7", 60.112, 81.000],
    ["M7", 62.800, 81.000], ["M7", 65.488, 81.000], ["M7", 68.176, 81.000], ["M7", 70.864, 81.000],
    ["M7", 73.552, 81.000], ["M7", 76.240, 81.000], ["M7", 78.928, 81.000], ["M7", 81.616, 81.000],
    ["M7", 84.304, 81.000], ["M7", 86.992, 81.000], ["M7", 89.744, 81.000], ["M7", 92.432, 81.000],
    ["M7", 95.120, 81.000], ["M7", 97.808, 81.000], ["M7", 100.496, 81.000], ["M7", 103.312, 81.000],
    ["M7", 106.000, 81.000], ["M7", 108.688, 81.000], ["M7", 111.376, 81.000], ["M7", 114.064, 81.000],
    ["M7", 116.752, 81.000], ["M7", 119.440, 81.000], ["M7", 122.128, 81.000], ["M7", 124.816, 81.000],
    ["M7", 127.504, 81.000], ["M7", 130.192, 81.000], ["M7", 132.944, 81.000], ["M7", 135.632, 81.000],
    ["M7", 138.320, 81.000], ["M7", 141.008, 81.000], ["M7", 143.696, 81.000], ["M7", 146.512, 81.000],
    ["M7", 149.200, 81.000], ["M7", 151.888, 81.000], ["M7", 154.576, 81.000], ["M7", 157.264, 81.000],
    ["M7", 159.952, 81.000], ["M7", 162.640, 81.000], ["M7", 165.328, 81.000], ["M7", 168.016, 81.000],
    ["M7", 170.704, 81.000], ["M7", 173.392, 81.000], ["M7", 176.144, 81.000], ["M7", 178.832, 81.000],
    ["M7", 181.520, 81.000], ["M7", 182.864, 81.000], ["M7", 184.208, 81.000], ["M7", 185.552, 81.000],
    ["M7", 186.896, 81.000], ["M7", 188.240, 81.000], ["M7", 189.712, 81.000], ["M7", 191.056, 81.000],
    ["M7", 192.400, 81.000], ["M7", 193.744, 81.000], ["M7", 195.088, 81.000], ["M7", 196.432, 81.000],
    ["M7", 197.776, 81.000], ["M7", 199.120, 81.000], ["M7", 200.464, 81.000], ["M7", 201.808, 81.000],
    ["M7", 203.152, 81.000], ["M7", 204.496, 81.000], ["M7", 205.840, 81.000], ["M7", 207.184, 81.000],
    ["M7", 208.528, 81.000], ["M7", 209.872, 81.000], ["M7", 211.216, 81.000], ["M7", 212.560, 81.000],
    ["M7", 213.904, 81.000], ["M7", 215.248, 81.000], ["M7", 216.592, 81.000], ["M7", 217.936, 81.000],
    ["M7", 219.344, 81.000], ["M7", 220.688, 81.000], ["M7", 222.032, 81.000], ["M7", 223.376, 81.000],
    ["M7", 224.720, 81.000], ["M7", 226.064, 81.000], ["M7", 227.408, 81.000], ["M7", 228.752, 81.000],
    ["M7", 230.096, 81.000], ["M7", 231.440, 81.000], ["M7", 232.912, 81.000], ["M7", 3.344, 102.600],
    ["M7", 6.032, 102.600], ["M7", 8.720, 102.600], ["M7", 11.408, 102.600], ["M7", 14.096, 102.600],
    ["M7", 16.912, 102.600], ["M7", 19.600, 102.600], ["M7", 22.288, 102.600], ["M7", 24.976, 102.600],
    ["M7", 27.664, 102.600], ["M7", 30.352, 102.600], ["M7", 33.040, 102.600], ["M7", 35.728, 102.600],
    ["M7", 38.416, 102.600], ["M7", 41.104, 102.600], ["M7", 43.792, 102.600], ["M7", 46.544, 102.600],
    ["M7", 49.232, 102.600], ["M7", 51.920, 102.600], ["M7", 54.608, 102.600], ["M7", 57.296, 102.600],
    ["M7", 60.112, 102.600], ["M7", 62.800, 102.600], ["M7", 65.488, 102.600], ["M7", 68.176, 102.600],
    ["M7", 70.864, 102.600], ["M7", 73.552, 102.600], ["M7", 76.240, 102.600], ["M7", 78.928, 102.600],
    ["M7", 81.616, 102.600], ["M7", 84.304, 102.600], ["M7", 86.992, 102.600], ["M7", 89.744, 102.600],
    ["M7", 92.432, 102.600], ["M7", 95.120, 102.600], ["M7", 97.808, 102.600], ["M7", 100.496, 102.600],
    ["M7", 103.312, 102.600], ["M7", 106.000, 102.600], ["M7", 108.688, 102.600], ["M7", 111.376, 102.600],
    ["M7", 114.064, 102.600], ["M7", 116.752, 102.600], ["M7", 119.440, 102.600], ["M7", 122.128, 102.600],
    ["M7", 124.816, 102.600], ["M7", 127.504, 102.600], ["M7", 130.192, 102.600], ["M7", 132.944, 102.600],
    ["M7", 135.632, 102.600], ["M7", 138.320, 102.600], ["M7", 141.008, 102.600], ["M7", 143.696, 102.600],
    ["M7", 146.512, 102.600], ["M7", 149.200, 102.600], ["M7", 151.888, 102.600], ["M7", 154.576, 102.600],
    ["M7", 157.264, 102.600], ["M7", 159.952, 102.600], ["M7", 162.640, 102.600], ["M7", 165.328, 102.600],
    ["M7", 168.016, 102.600], ["M7", 170.704, 102.600], ["M7", 173.392, 102.600], ["M7", 176.144, 102.600],
    ["M7", 178.832, 102.600], ["M7", 181.520, 102.600], ["M7", 182.864, 102.600], ["M7", 184.208, 102.600],
    ["M7", 185.552, 102.600], ["M7", 186.896, 102.600], ["M7", 188.240, 102.600], ["M7", 189.712, 102.600],
    ["M7", 191.056, 102.600], ["M7", 192.400, 102.600], ["M7", 193.744, 102.600], ["M7", 195.088, 102.600],
    ["M7", 196.432, 102.600], ["M7", 197.776, 102.600], ["M7", 199.120, 102.600], ["M7", 200.464, 102.600],
    ["M7", 201.808, 102.600], ["M7", 203.152, 102.600], ["M7", 204.496, 102.600], ["M7", 205.840, 102.600],
    ["M7", 207.184, 102.600], ["M7", 208.528, 102.600], ["M7", 209.872, 102.600], ["M7", 211.216, 102.600],
    ["M7", 212.560, 102.600], ["M7", 213.904, 102.600], ["M7", 215.248, 102.600], ["M7", 216.592, 102.600],
    ["M7", 217.936, 102.600], ["M7", 219.344, 102.600], ["M7", 220.688, 102.600], ["M7", 222.032, 102.600],
    ["M7", 223.376, 102.600], ["M7", 224.720, 102.600], ["M7", 226.064, 102.600], ["M7", 227.408, 102.600],
    ["M7", 228.752, 102.600], ["M7", 230.096, 102.600], ["M7", 231.440, 102.600], ["M7", 232.912, 102.600],
    ["M7", 3.344, 124.200], ["M7", 6.032, 124.200], ["M7", 8.720, 124.200], ["M7", 11.408, 124.200],
    ["M7", 14.096, 124.200], ["M7", 16.912, 124.200], ["M7", 19.600, 124.200], ["M7", 22.288, 124.200],
    ["M7", 24.976, 124.200], ["M7", 27.664, 124.200], ["M7", 30.352, 124.200], ["M7", 33.040, 124.200],
    ["M7", 35.728, 124.200], ["M7", 38.416, 124.200], ["M7", 41.104, 124.200], ["M7", 43.792, 124.200],
    ["M7", 46.544, 124.200], ["M7", 49.232, 124.200], ["M7", 51.920, 124.200], ["M7", 54.608, 124.200],
    ["M7", 57.296, 124.200], ["M7", 60.112, 124.200], ["M7", 62.800, 124.200], ["M7", 65.488, 124.200],
    ["M7", 68.176, 124.200], ["M7", 70.864, 124.200], ["M7", 73.552, 124.200], ["M7", 76.240, 124.200],
    ["M7", 78.928, 124.200], ["M7", 81.616, 124.200], ["M7", 84.304, 124.200], ["M7", 86.992, 124.200],
    ["M7", 89.744, 124.200], ["M7", 92.432, 124.200], ["M7", 95.120, 124.200], ["M7", 97.808, 124.200],
    ["M7", 100.496, 124.200], ["M7", 103.312, 124.200], ["M7", 106.000, 124.200], ["M7", 108.688, 124.200],
    ["M7", 111.376, 124.200], ["M7", 114.064, 124.200], ["M7", 116.752, 124.200], ["M7", 119.440, 124.200],
    ["M7", 122.128, 124.200], ["M7", 124.816, 124.200], ["M7", 127.504, 124.200], ["M7", 130.192, 124.200],
    ["M7", 132.944, 124.200], ["M7", 135.632, 124.200], ["M7", 138.320, 124.200], ["M7", 141.008, 124.200],
    ["M7", 143.696, 124.200], ["M7", 146.512, 124.200], ["M7", 149.200, 124.200], ["M7", 151.888, 124.200],
    ["M7", 154.576, 124.200], ["M7", 157.264, 124.200], ["M7", 159.952, 124.200], ["M7", 162.640, 124.200],
    ["M7", 165.328, 124.200], ["M7", 168.016, 124.200], ["M7", 170.704, 124.200], ["M7", 173.392, 124.200],
    ["M7", 176.144, 124.200], ["M7", 178.832, 124.200], ["M7", 181.520, 124.200], ["M7", 182.864, 124.200],
    ["M7", 184.208, 124.200], ["M7", 185.552, 124.200], ["M7", 186.896, 124.200], ["M7", 188.240, 124.200],
    ["M7", 189.712, 124.200], ["M7", 191.056, 124.200], ["M7", 192.400, 124.200], ["M7", 193.744, 124.200],
    ["M7", 195.088, 124.200], ["M7", 196.432, 124.200], ["M7", 197.776, 124.200], ["M7", 199.120, 124.200],
    ["M7", 200.464, 124.200], ["M7", 201.808, 124.200], ["M7", 203.152, 124.200], ["M7", 204.496, 124.200],
    ["M7", 205.840, 124.200], ["M7", 207.184, 124.200], ["M7", 208.528, 124.200], ["M7", 209.872, 124.200],
    ["M7", 211.216, 124.200], ["M7", 212.560, 124.200], ["M7", 213.904, 124.200], ["M7", 215.248, 124.200],
    ["M7", 216.592, 124.200], ["M7", 217.936, 124.200], ["M7", 219.344, 124.200], ["M7", 220.688, 124.200],
    ["M7", 222.032, 124.200], ["M7", 223.376, 124.200], ["M7", 224.720, 124.200], ["M7", 226.064, 124.200],
    ["M7", 227.408, 124.200], ["M7", 228.752, 124.200], ["M7", 230.096, 124.200], ["M7", 231.440, 124.200],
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
name = "spare_missing"
build = "python3 tests/faults/spare_missing.py build/tme/6_place.def build/tme/6_place.def"
command = "python3 scripts/check_floorplan.py build/tme/6_place.def"
says = "differences from the spare plan"
needs = ["build/tme/6_place.def"]

[[fault]]
name = "spare_scattered"
build = "python3 tests/faults/spare_scattered.py build/tme/6_place.def build/tme/6_place.def"
command = "python3 scripts/check_floorplan.py build/tme/6_place.def"
says = "spare islands spread over"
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
