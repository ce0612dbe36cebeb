# Registers of release 1.1 that the fix removes
# The drop backlog is replaced by a count of two bits.
u_reassembler.u_events.drop_backlog*
