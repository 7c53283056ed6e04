# lcs_part routing

# Global routing capacity kept back for detailed routing
# The supply straps' via stacks already take M2 and M3 tracks out of the capacity, so those layers keep back less
# than the stock quarter.
set layer_adjustments {M2 0.15 M3 0.15 M4 0.25 M5 0.25 M6 0.25}
