6f18e0fabc2d7d9535cb5637e7ab4a1a5d109bb31e0e0ec91422f4b5824fa248  bdm_part/results/6_final.def
f70b454305165c417d3eb97938b26c32c300949f234b57fe8e63ec5d77346f4d  bdm_part/results/6_final.v
b8df5f6dd78de7ef745628a3b19acc50803c9ef2d2d22ec4533ce51967c21e17  bdm_top_eco/results/6_final.def
0dc3738073588b292737dd8122536afbb38d39c63da8caee81f1af5e1ebce1a4  bdm_top_eco/results/6_final.v
