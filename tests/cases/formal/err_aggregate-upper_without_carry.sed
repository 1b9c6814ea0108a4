# deliberate fault for the formal proofs: the upper part is read without the pending carry
s/assign upper_now = total_upper + 32'(total_carry);/assign upper_now = total_upper;/
