# release 1.1's final netlist and DEF, from the build folder of the release run
# of commit cb1d6572bacf1ee68bfd11a65b47cfd11c527e31 (make -j4 signoff THREADS=8)
e9a2ca33a84c3bd5b3becc5838e6c497eb087255683c2e419d2a845b4cf6038c  6_final.v
015d01e5326526d86579cf939b565ff389857fd42cf179357a7603e4d551365b  6_final.def
