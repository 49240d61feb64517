n2	M2	5591	1263	9009	1281
n2	M4	8988	30	9012	1284
n2	M8	8980	1200	9020	1300
