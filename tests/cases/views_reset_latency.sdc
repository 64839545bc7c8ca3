# ----------------------------------------------------------------------------
# views_reset_latency.sdc   Reset bound that counts the clock latency
# ----------------------------------------------------------------------------

# Replaces the bound that ignores clock latency, as a later max delay on the
# same ports does, so the view script leaves the reset arcs as written.
set_max_delay 800 -from [get_ports {rst_n presetn}]
