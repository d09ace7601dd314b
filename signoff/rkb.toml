# ============================================================================
# rkb.toml -- sign-off configuration of the rkb level
# ============================================================================

include = "signoff/rkb.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------

[files]
synth = "build/rkb/results/asap7/sepiolite_rkb/base/1_2_yosys.v"
odb   = "build/rkb/results/asap7/sepiolite_rkb/base/6_final.odb"
gds   = "build/rkb/results/asap7/sepiolite_rkb/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan: the ports stand in the RTL tied off; the flow swaps the flops and
# stitches the chains after global placement
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ----------------------------------------------------------------------------
# Inputs that the design does not read
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the AHB-Lite slave takes a transfer on ahb_htrans[1] alone, so SEQ and NONSEQ are alike and IDLE and BUSY are ignored (interface specification, section 10.1)"

# ----------------------------------------------------------------------------
# Clock-domain crossings (Design Specification, section 3.4)
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_acknowledge_sync.src_toggle", "u_csr.irq", "u_csr.receipt_toggle", "u_ingress.done_read_gray", "u_ingress.done_read_ptr[3]", "u_ingress.done_storage_write[3]", "u_ingress.done_write_gray", "u_link_lclk.ack", "u_request_sync.src_toggle", "u_token_sync.src_toggle", "u_xbuf.free_gray", "u_xbuf.free_ptr[7]", "u_xbuf.seen_gray", "u_xbuf.wr_ptr[7]", "u_xbuf.write_gray", "u_xbuf.write_ptr[7]"]
reason = "Gray pointers of the crossing buffer and the report FIFO, pulse-synchronizer toggles, the register receipt toggle, the link acknowledge and the interrupt, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["cclk_rst_n"]
to     = ["u_cclk_reset.stage"]
reason = "cclk reset pin into its three-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["lclk_rst_n"]
to     = ["u_lclk_reset.stage"]
reason = "lclk reset pin into its three-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hclk_rst_n"]
to     = ["u_hclk_reset.stage"]
reason = "hclk reset pin into its three-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_link_cclk_north.ack", "u_link_cclk_north.req", "u_link_cclk_west.ack", "u_link_hclk.ack", "u_link_hclk.req", "u_link_lclk.req"]
reason = "reset handshake between two domains: each side's request and acknowledge into the other side's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.done_storage"]
to     = ["u_ingress.rp_done_commit"]
reason = "report FIFO word, read in lclk only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.req_write", "u_ahb.req_wdata", "u_ahb.req_addr"]
to     = ["u_csr.write", "u_csr.rmap_wdata", "u_csr.addr"]
reason = "register request held in hclk until acknowledged, and through an hclk reset until cclk has dropped its link acknowledge, taken in cclk on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.ack_rdata"]
to     = ["u_ahb.ahb_hrdata"]
reason = "read data held in cclk until the next request, and through a cclk reset until hclk has dropped its link acknowledge, taken in hclk on the synchronized acknowledge toggle"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Ports outside the edge groups
# ----------------------------------------------------------------------------

# Clocks, resets and scan ports in the functional mode: the kit's port driver
# and the edge's smallest load, with no budget of their own.
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4
