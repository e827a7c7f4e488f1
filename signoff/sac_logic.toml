# Umangite-SAC logic checks

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer u_rst_sync, whose output is the synchronous reset of every other clk register"

# APB reset
[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "presetn is asserted asynchronously and released through the two-flop reset synchronizer u_prst_sync, whose output is the synchronous reset of every other pclk register"

# Resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode high bypasses both reset synchronizers so that the tester drives the reset of every register from the pins, and the tester changes them only between shift sequences"

# Configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_config_sync.request", "u_apb_regs.u_config_sync.acknowledge", "u_apb_regs.u_config_sync.cfg_ready"]
reason = "each bit passes a two-flop synchronizer as a level: the request is held until its acknowledge returns, the acknowledge follows the synchronized request, and the ready flag rises once after each clk reset"

# Held configuration
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_config_sync.transfer"]
to = ["u_apb_regs.u_config_sync.cfg"]
gated_by = ["u_apb_regs.u_config_sync.u_clk_sync.q"]
reason = "the transfer register, which no reset changes, loads two pclk edges after a transfer starts, once the written APB registers and the four token fields derived from them have settled, and only while no request is up and no acknowledge is seen; it then stays unchanged from one pclk period before the request rises until the acknowledge is seen low, and after a presetn it loads again three pclk edges after the release at the earliest, while a load in flight ends within three clk edges of the request's fall. The clk copies load it only in the first clk cycle of the synchronized request, at least one pclk period after its last change while each path is bounded to one core period, through a clock gate that is otherwise open only in reset, when the copies take their reset values. The bounds hold while a clk period is shorter than a pclk period"

# Snapshot handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_counter_sync.request", "u_apb_regs.u_counter_sync.acknowledge"]
reason = "each bit passes a two-flop synchronizer as a level: the request is held until its acknowledge returns, and the acknowledge follows the synchronized request"

# Held snapshot
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_counter_sync.snapshot"]
to = ["u_apb_regs.u_counter_sync.snap_copy"]
gated_by = ["u_apb_regs.u_counter_sync.u_pclk_sync.q"]
reason = "the snapshot loads once for each request, in the first clk cycle out of reset in which the synchronized request is up and the acknowledge is not, and the acknowledge then stays up until the synchronized request falls; no reset clears the acknowledge or either synchronizer, so the pclk copy, which loads only while its request is up and after the synchronized acknowledge has returned, finds the snapshot stable"

# Scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop but the reset synchronizers for a scan flop and stitches 16 chains after global placement, so scan_in is read and scan_out driven only from then on"

# Snoop type and reserved notice bits
[[allow]]
what = "unread_input"
names = ["hn_snp_flit[58]", "hn_snp_flit[59]", "hn_snp_flit[60]", "hn_snp_flit[61]", "hn_snp_flit[62]", "hn_snp_flit[63]"]
reason = "the block does not interpret the snoop type in bits 60 to 58 of a snoop notice, and bits 63 to 61 are reserved"

# Responding core and reserved response bits
[[allow]]
what = "unread_input"
names = ["ms_rsp_flit[46]", "ms_rsp_flit[47]", "ms_rsp_flit[48]", "ms_rsp_flit[49]", "ms_rsp_flit[50]", "ms_rsp_flit[51]", "ms_rsp_flit[52]", "ms_rsp_flit[60]", "ms_rsp_flit[61]", "ms_rsp_flit[62]", "ms_rsp_flit[63]"]
reason = "a response is matched by tag and line address alone, so the responding core in bits 52 to 46 is not checked, and bits 63 to 60 are reserved"

# Reserved fill-report bits
[[allow]]
what = "unread_input"
names = ["ms_fill_flit[13]", "ms_fill_flit[14]", "ms_fill_flit[15]", "ms_fill_flit[16]", "ms_fill_flit[17]", "ms_fill_flit[18]", "ms_fill_flit[19]", "ms_fill_flit[20]", "ms_fill_flit[21]", "ms_fill_flit[22]", "ms_fill_flit[23]", "ms_fill_flit[24]", "ms_fill_flit[25]", "ms_fill_flit[26]", "ms_fill_flit[27]", "ms_fill_flit[28]", "ms_fill_flit[29]", "ms_fill_flit[30]", "ms_fill_flit[31]"]
reason = "bits 31 to 13 of a fill report are reserved"

# Reserved verdict bits
[[allow]]
what = "constant_output"
names = ["hn_vrd_flit[41]", "hn_vrd_flit[42]", "hn_vrd_flit[43]", "hn_vrd_flit[44]", "hn_vrd_flit[45]", "hn_vrd_flit[46]", "hn_vrd_flit[47]", "hn_vrd_flit[72]", "hn_vrd_flit[73]", "hn_vrd_flit[74]", "hn_vrd_flit[75]", "hn_vrd_flit[76]", "hn_vrd_flit[77]", "hn_vrd_flit[78]", "hn_vrd_flit[79]", "hn_vrd_flit[103]", "hn_vrd_flit[104]", "hn_vrd_flit[105]", "hn_vrd_flit[106]", "hn_vrd_flit[107]", "hn_vrd_flit[108]", "hn_vrd_flit[109]", "hn_vrd_flit[110]", "hn_vrd_flit[111]", "hn_vrd_flit[125]", "hn_vrd_flit[126]", "hn_vrd_flit[127]", "hn_vrd_flit[128]", "hn_vrd_flit[129]", "hn_vrd_flit[130]", "hn_vrd_flit[131]", "hn_vrd_flit[132]", "hn_vrd_flit[133]", "hn_vrd_flit[134]", "hn_vrd_flit[135]", "hn_vrd_flit[136]", "hn_vrd_flit[137]", "hn_vrd_flit[138]", "hn_vrd_flit[139]", "hn_vrd_flit[140]", "hn_vrd_flit[141]", "hn_vrd_flit[142]", "hn_vrd_flit[143]"]
reason = "the reserved fields of a verdict (bits 47 to 41, 79 to 72, 111 to 103 and 143 to 125) are always zero, so they are tied low and have no register"
