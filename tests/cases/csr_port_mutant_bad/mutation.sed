# ------------------------------------------------------------------
# mutation.sed
# Register port start with csr_req stuck at 1
# ------------------------------------------------------------------

# The port starts accesses that nobody asked for and acknowledges them,
# which the testbench's registers run reports.
62s/= csr_req /= 1'b1 /
