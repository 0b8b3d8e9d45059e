# Lucanid-TME six-way derivative sign-off settings

# SRAM macros with the project's behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Unused port bits
[[allow]]
what = "constant_output"
names = ["match_data[82]", "match_data[83]", "match_data[84]", "match_data[85]", "match_data[86]", "match_data[87]", "match_data[88]", "match_data[89]", "match_data[90]", "match_data[91]", "match_data[92]", "match_data[93]", "match_data[94]", "match_data[95]"]
reason = "Bits 95:82 of a match result are zero (Interface of the tag-matching slice, section Match result)."

[[allow]]
what = "unread_input"
names = ["hdr_data[108]", "hdr_data[109]", "hdr_data[110]", "hdr_data[111]", "hdr_data[112]", "hdr_data[113]", "hdr_data[114]", "hdr_data[115]", "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]"]
reason = "Bits 127:108 of a network header are reserved and ignored (Interface of the tag-matching slice, section Header word)."

# Scan flops and chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement."

# Posted-receive FIFO write pointer
[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_post_fifo.u_write_gray_sync.d"]
to = ["u_slice.u_post_fifo.u_write_gray_sync.first_stage"]
reason = "Write pointer in Gray code, so one bit changes per write. Two-flop tme_sync from host_clk into the ungated core_clk."

# Posted-receive FIFO read pointer
[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_post_fifo.read_gray"]
to = ["u_slice.u_post_fifo.u_read_gray_sync.first_stage"]
reason = "Read pointer in Gray code, so one bit changes per read. Two-flop tme_sync from the gated core clock into host_clk."

# FIFO clear request, host reset or core reset copy to the core side
[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_post_fifo.clear_request"]
to = ["u_slice.u_post_fifo.u_request_sync.first_stage"]
reason = "Clear request, a level that host_clk holds until the core acknowledges it. Two-flop tme_sync into core_clk."

# FIFO clear acknowledge back to the host side
[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_post_fifo.clear_ack"]
to = ["u_slice.u_post_fifo.u_ack_sync.first_stage"]
reason = "Clear acknowledge, a level held until the request falls and the cleared write pointer has arrived. Two-flop tme_sync into host_clk."

# Copy of the synchronized core reset in host_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_core_rst_sync.second_release"]
to = ["u_slice.u_post_fifo.u_core_rst_copy.first_stage"]
modes = ["func"]
reason = "Synchronized core reset, at least 16 host cycles long. A two-flop tme_sync copies it into host_clk, where it asserts synchronously and clears the FIFO write side."

# Reset ports into their synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_slice.u_core_rst_sync.first_release", "u_slice.u_core_rst_sync.second_release"]
modes = ["func"]
reason = "Asynchronous core reset port. It asserts at once and is released through the two-flop tme_rst_sync in core_clk."

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_slice.u_host_rst_sync.first_release", "u_slice.u_host_rst_sync.second_release"]
modes = ["func"]
reason = "Asynchronous host reset port. It asserts at once and is released through the two-flop tme_rst_sync in host_clk."

# Reset ports in scan shift
[[crossing]]
scheme = "other"
from = ["core_rst_n", "host_rst_n"]
modes = ["shift"]
reason = "In scan shift test_mode bypasses the reset synchronizers, and each reset port drives the resets of its domain and the core reset copy directly. The tester holds both resets inactive while it shifts."
