# deliberate fault for the formal proofs: the latched high word leaves out the pending carry
s/latched_high <= upper_now\[31:16\];/latched_high <= total_upper[31:16];/
