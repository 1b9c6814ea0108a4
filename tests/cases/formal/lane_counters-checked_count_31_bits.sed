# deliberate fault for the formal proofs: the checked-bit counter stops at bit 31
s/logic \[55:5\]  checked_count;/logic [31:5]  checked_count;/
