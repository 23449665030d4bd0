# Router settings of the top

# Repair no nets for crosstalk: no limit of the project asks for it, and at
# the top it buffers every net over a partition, thousands of cells that
# crowd the channels
set_signoff_parts -noise_cures 0
