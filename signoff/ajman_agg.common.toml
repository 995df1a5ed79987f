# ----------------------------------------------------------------------
# ajman_agg.common.toml : entries that both revisions' configurations share
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

# The macros' 0.04 ns slew limit on address and mask pins is the top of
# their view's input slew index; the SDC's design limit holds them instead.
[[timing.macro_pin]]
name   = ["u_data_*.u_macro/addr0*", "u_data_*.u_macro/addr1*", "u_data_*.u_macro/wmask0*",
          "u_tag.u_macro/addr0*", "u_tag.u_macro/addr1*", "u_tag.u_macro/wmask0*"]
reason = "the SRAM view is characterized for input slews up to 0.04 ns only and sets its limit there; the fastest kit driver at ss (clkinv_16) reaches 0.024 ns at the pin's 6.9 fF with a 10 ps input but 0.054 to 0.059 ns with a 0.22 ns input at 10.7 fF, so each of the 197 pins would need its own strongest inverter at the pin; the SDC's design limit of 0.75 ns applies, and SRAM timing beyond its table is an estimate"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL leaves scan_in unread and ties scan_out low"

# ----------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ing_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin is asynchronous and enters its own domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ing_fifo.wr_gray", "u_ing_fifo.rd_gray"]
reason = "Gray-coded pointers of the ingress FIFO, one bit changing per push or pop"

[[crossing]]
scheme = "qualified"
from   = ["u_ing_fifo.storage*"]
reason = "FIFO words are read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_mgr.room_all"]
reason = "room flags are levels, one synchronizer per channel"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ing_reset.in_reset", "u_core_reset.in_reset"]
reason = "the reset state of one domain is a level that the other domain samples"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cdc.req", "u_reg_cdc.ack"]
reason = "four-phase request and acknowledge of the register access"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.hold_we", "u_ring_node.hold_addr", "u_ring_node.hold_data"]
reason = "the holding register stays still while the request is up, and the core loads it two edges after its request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.acc_rdata"]
reason = "read data is held by the core until the next access, and the ring loads it after the synchronized acknowledge"
