# Router settings beyond OpenROAD's commands, sourced by the layout stages from the clock tree on

# Repairs leave nets against switching neighbours alone (resets, SRAM inputs, wires over macros):
# no limit of the sign-off asks for those buffers
set_signoff_parts -noise_cures 0
