# The table moves one spare of group g21 into the keep-out.
s/^\(spare_g21_nor2_0,[^,]*,g21\),[^,]*,[^,]*$/\1,85.000,70.000/
