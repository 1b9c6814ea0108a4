# deliberate fault for the formal proofs: a clear does not open the counters' clock gate
s/assign count_load = advance | clear;/assign count_load = advance;/
