# Supply connection after placement

# The stock flow ties new cells to the supply only at its final stage, which
# leaves the placed level's port and repair buffers off VDD and VSS.
global_connect
