# Bevel-MC reference model
