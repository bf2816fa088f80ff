# Sign-off configuration of the base revision
include = "signoff/home_buffer.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; -D flow=FOLDER judges another build of the same design
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after floorplanning and the chains stitched after placement, so the RTL ties scan_out low; in functional mode scan_en and test_mode are low"

# Clock-domain crossings
# Synthesis merges the top bit of each binary read pointer with the equal bit of its Gray copy, and names a
# write-side Gray register after the synchronizer's input port, so both appear among the sources.
[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_export.read_pointer[2]_reg", "u_link.u_export.u_fifo.read_gray[*]_reg", "u_link.u_export.u_fifo.u_write_gray_sync.d[*]_reg", "u_link.u_import.read_pointer[3]_reg", "u_link.u_import.u_fifo.read_gray[*]_reg", "u_link.u_import.u_fifo.u_write_gray_sync.d[*]_reg"]
reason = "Gray-coded link FIFO pointers, which change one bit an edge, into two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_import.u_fifo.g_entry[*].word[*]_reg", "u_link.u_export.u_fifo.g_entry[*].word[*]_reg"]
reason = "link FIFO words are written before the write pointer that covers them moves, and read only while the synchronized pointer says the entry is full"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_net_n"]
modes = ["func"]
reason = "each reset pin reaches only the reset synchronizers of both clocks, which assert asynchronously and release through two stages"

# Netlist structure
[[allow]]
what = "constant_output"
names = ["intg_out_data[159]", "intg_out_data[191]"]
reason = "the spare velocity bit and the spare flag bit of a stream-out record are zero"

[[allow]]
what = "unread_input"
names = ["intg_wb_data[159]", "intg_wb_data[190]", "intg_wb_data[191]"]
reason = "a writeback's spare velocity bit and its flags are ignored"

# Conflict-free term-to-tuple latency, measured by the bench's latency_box run
[[goal]]
figure = "bench_latency_cycles"
max = 12
