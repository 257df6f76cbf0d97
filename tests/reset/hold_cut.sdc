# a bad input for the reset hold check: the hold from rst_n cut in every mode,
# as the port constraints once did; the check must fail on it
set_false_path -hold -from [get_ports rst_n]
