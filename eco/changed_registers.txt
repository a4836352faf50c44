# ------------------------------------------------------------------
# changed_registers.txt
# Registers whose next state release 1.1 changes
# ------------------------------------------------------------------

# Patterns match the register names of the synthesized netlist. The
# registers that release 1.1 adds are found by name and need no line.
u_csr\.error_counts\[\d+\]\[\d+\]
u_csr\.irq
u_csr\.irq_enable\[\d+\]
u_csr\.response_rdata\[(2|4|10)\]
