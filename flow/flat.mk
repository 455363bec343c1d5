# flat timing across both levels
