# Foshan-ADP from release 1.5: what the mends of the status return and the resets add to the common configuration

# The core's side of the status return is reset by the APB reset, brought onto clk by its own two flops
[[crossing]]
scheme = "reset"
from = ["u_rst_apb.stages[1]"]
modes = ["func"]
reason = "the APB reset, out of u_rst_apb, resets the core's side of the status return through the two flops of u_cfg.u_core_side.u_sync_apb_reset, so that side rests while the APB side is in reset"
