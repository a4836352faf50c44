# ------------------------------------------------------------------
# mutation.sed
# Register port start with !acknowledge_sync stuck at 1
# ------------------------------------------------------------------

# The port starts the next access before the last handshake has
# closed, so csr_ack comes a cycle early, or at once with the last
# access's response.
62s/!acknowledge_sync/1'b1/
