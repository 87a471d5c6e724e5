# Angara-SCU reference model
