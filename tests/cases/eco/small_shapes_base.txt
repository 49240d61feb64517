n2	M2	5591	1191	9009	1209
n2	M4	8988	30	9012	1212
