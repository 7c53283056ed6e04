# lcs_part routing

# Global routing capacity kept back for detailed routing
# The supply straps' via stacks already take M2 and M3 tracks out of the capacity, so those layers keep back less
# than the stock quarter. M4 carries the banks' pin wires into their channels and holds no straps here. At 0.25
# the mouths of the pin channels were the only edges over capacity, each by one track with tracks still free, so
# M4 keeps back a fifth.
set layer_adjustments {M2 0.15 M3 0.15 M4 0.20 M5 0.25 M6 0.25}
