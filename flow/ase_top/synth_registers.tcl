# Inferred memories are mapped to flip-flops here, one word at a time, because the memory passes of synthesis
# would join their words into one wide word (u_post.u_ring.entry as 576 bits) whose bits no longer carry the
# RTL's index.
memory_collect
memory_map

# Registers with equal inputs are kept apart, so that the copies the RTL makes on purpose (part_pix_tx_delay,
# one per partition) stay copies and every register keeps its own name.
setattr -set keep 1 {t:$*dff*}
