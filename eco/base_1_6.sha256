# SHA-256 of release 1.6's final DEF of each block (grade-outline), from the
# release's clean builds of commit b563fcf; make check-base compares with it
ffffb29f64458cfa3c71cacccde18c03d401d092a8b47ec70dab4bf3fd98569e  850-ne
19102520efc8e6358f1a4905fd9ee9d0345698048616fc844bdd34e99e16e6c9  1000-ne
f447be3ef2a62c2c9ea3657d48f17bb8e6efa48ff093efed869a9648fee947d8  850-nw
