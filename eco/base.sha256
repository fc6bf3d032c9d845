268598c915e8ca66db3d2f17a2c99f6f3b974b45fcfc1d446d4469c8abf39d98  build/omu_slice/final.gds
60991c7a4a7434ea365c42b6d57527e52ef05653682641f167830ebf8aeac40a  build/omu_top/final.gds
