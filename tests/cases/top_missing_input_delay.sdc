# ----------------------------------------------------------------------------
# top_missing_input_delay.sdc    One upconverter bit without input delay
# ----------------------------------------------------------------------------

unset_input_delay -clock core_clk [get_ports {up_data[5]}]
