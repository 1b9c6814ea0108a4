# deliberate fault for the formal proofs: the error counter is 32 bits wide
s/logic \[47:0\]  error_count;/logic [31:0]  error_count;/
