s/^BENCH PASS$/BENCH FAIL kick mismatch (1 failed checks)/
