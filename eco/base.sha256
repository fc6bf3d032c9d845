aec7b8cf5f26b83f7bf9a6c74b081e93e0fce7384ecf58b78e43905dd1c98276  build/omu_slice/final.gds
e1f5775456132f1f9e9e448739529e83af9038071dcecc3bcf6ff257a3227c88  build/omu_top/final.gds
