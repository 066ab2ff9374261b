# Input A3 of _57745_ moves to a net that no list names.
/ _57745_ (/{
n
n
s/\.A3(_33180_)/.A3(_33199_)/
}
