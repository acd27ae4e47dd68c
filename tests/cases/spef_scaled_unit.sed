# fails: slow net total
1,/^\*C_UNIT/ s/^\*C_UNIT 1 PF$/*C_UNIT 1.12 PF/
