# Replace the first two-input NAND with a cell whose Liberty has no function on its pin
0,/^ *sg13g2_nand2_1 /s/sg13g2_nand2_1 /sg13g2_sighold /
