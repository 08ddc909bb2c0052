# A writer whose write gate does not open for a FIFO entry alone: with the stream disabled, an entry at the FIFO
# head is popped by the ungated logic while the gated frame state does not move, so the gate's test enable shows
s/^\( *\)| fifo_valid | sof_valid | hold;$/\1| sof_valid | hold;/
