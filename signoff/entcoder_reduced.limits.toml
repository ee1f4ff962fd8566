# entcoder_reduced limits

kind = "block"
kit = "asap7"
cells = 3500

[timing]
max_delay_ns = 0.33

# clocks
[[timing.clock]]
name = ["core_clk", "test_clk"]
period_ns = 0.33
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = ["out_clk"]
period_ns = 0.5
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = ["bus_clk"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.02]

# Core port budgets follow the core period, which the flow sets.
[[timing.port]]
name = ["core_rst_n", "in_valid", "in_symbol*", "in_last", "in_empty", "in_ready"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["out_rst_n", "out_ready", "out_valid", "out_word*", "out_bits*", "out_first", "out_last", "out_error", "out_table*"]
input_ns = [0.0, 0.125]
output_ns = [0.0, 0.125]

[[timing.port]]
name = ["bus_rst_n", "bus_valid", "bus_write", "bus_addr*", "bus_wdata*", "bus_ready", "bus_rvalid", "bus_rdata*"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req", "u_build.ack"]
reason = "four-phase commit request and acknowledge between the register bus and the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_build.active", "u_build.loaded", "u_build.refused", "u_build.tag", "u_build.commits"]
reason = "the builder's active flag and the status bits, each synchronized bit by bit into the bus domain, which reads STATUS only once busy has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_len"]
reason = "holding registers, which the bus does not write from the CTRL write until busy falls; the builder loads them on every core edge and uses the value only while a build reads, which a committed build does only while active is set"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.store*"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["out_rst_n"]
reason = "the output reset reaches the FIFO write side on the core clock through a two-flop synchronizer"
