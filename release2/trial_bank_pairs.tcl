# Release 2.0 trial: banks of two ways face each other

set macro_arrangement bank_pairs
