# Crossings between core_clk and apb_clk, and the asynchronous resets

# Port resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages", "u_core_port_reset_sync.stages"]
modes = ["func"]
reason = "core_rst_n asserts asynchronously and is released through the two reset synchronizers of the core domain, one for the core logic and one for the handshake outputs"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stages"]
modes = ["func"]
reason = "apb_rst_n asserts asynchronously and is released through the reset synchronizer of the APB domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "In shift, test_mode bypasses the reset synchronizers and each port reset drives its domain reset directly. scan_en selects the scan input of every chained flop, so the raw reset is captured only by the reset synchronizers' own flops, which are in no chain"

# Core reset into the APB domain
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stages[1]"]
to = ["u_apb_regs.u_core_released_sync.first_stage", "u_apb_regs.u_core_up_sync.first_stage", "u_apb_regs.u_access_ack_sync.first_stage", "u_apb_regs.u_commit_ack_sync.first_stage"]
modes = ["func"]
reason = "The synchronized core reset reaches the APB domain only through two-flop synchronizers. It is the released flag itself, and it clears the up, access acknowledge and commit acknowledge flags as it asserts, with or without a core clock"

# Flags into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.enable_to_core", "u_apb_regs.core_down_seen", "u_apb_regs.access_request", "u_apb_regs.commit_request"]
to = ["u_apb_regs.u_enable_sync.first_stage", "u_apb_regs.u_core_down_seen_sync.first_stage", "u_apb_regs.u_access_request_sync.first_stage", "u_apb_regs.u_commit_request_sync.first_stage"]
reason = "CTRL.enable, the seen-down flag and the access and commit requests are single APB registers, each taken into core_clk by its own two-flop synchronizer"

# Flags into the APB domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.core_up", "u_apb_regs.access_ack", "u_apb_regs.commit_ack"]
to = ["u_apb_regs.u_core_up_sync.first_stage", "u_apb_regs.u_access_ack_sync.first_stage", "u_apb_regs.u_commit_ack_sync.first_stage"]
gated_by = ["u_core_reset_sync.stages[1]"]
reason = "The up flag and the two acknowledges are single core registers, each taken into apb_clk by its own two-flop synchronizer. Each is ANDed with the synchronized core reset so that it falls as the core enters reset. The flag can rise only while that reset is released and is already low when the reset releases, so the AND cannot glitch"

# Committed bases
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.committed_data_base", "u_apb_regs.committed_meta_base", "u_apb_regs.committed_palette_base"]
to = ["u_axi_writer.g_base_set[*].set_data_base", "u_axi_writer.g_base_set[*].set_meta_base", "u_axi_writer.g_base_set[*].set_palette_base"]
gated_by = ["u_apb_regs.u_commit_request_sync.sync_out"]
reason = "The committed set is written only while no commit is pending or while the core is held in reset, and the commit request rises at or after that write and stays up until the core acknowledges. The core selects the committed set into a base set only through commit_offer, which follows the synchronized commit request"

# Core-side register access
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.access_select", "u_apb_regs.access_write", "u_apb_regs.access_clear"]
to = ["u_apb_regs.core_read_data", "u_apb_regs.axi_error_flag", "u_apb_regs.tlast_error_flag"]
gated_by = ["u_apb_regs.u_access_request_sync.sync_out"]
reason = "The select, write flag and ERROR write data are loaded in the APB domain together with the access request and held until its acknowledge has been seen. The core uses them only in the serve cycle, which follows the synchronized access request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_read_data"]
to = ["u_apb_regs.access_read_data"]
gated_by = ["u_apb_regs.u_access_ack_sync.sync_out"]
reason = "The core loads the read data in the serve cycle, with the acknowledge, and holds it until the request falls. The APB side takes it only once the synchronized acknowledge is high"

# CODING's committed copy
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.committed_coding"]
to = ["u_mode_select.g_frame_coding[*].set_coding"]
gated_by = ["u_apb_regs.u_commit_request_sync.sync_out"]
reason = "CODING's committed copy is written with the committed bases, only while no commit is pending or while the core is held in reset, and the commit request rises at or after that write and stays up until the core acknowledges. The core takes it into a generation's pair only through commit_offer, which follows the synchronized commit request"
