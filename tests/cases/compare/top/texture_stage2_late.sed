# The texture stage 2 gate is enabled by the valid that its data is read behind, a cycle late.
s/\.enable      (stage1_valid),/.enable      (tex_out_valid),/
