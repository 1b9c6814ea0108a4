# deliberate fault for the formal proofs: a clear keeps the pending carry
s/      total_carry <= 1'b0;/      total_carry <= total_carry;/
