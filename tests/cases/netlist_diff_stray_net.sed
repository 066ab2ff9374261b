# Input B2 of _57745_ moves to a new net that no used spare drives.
/^ wire _33254_;$/a\
 wire eco2_stray;
/ _57745_ (/{
n
n
n
n
s/\.B2(_33199_)/.B2(eco2_stray)/
}
