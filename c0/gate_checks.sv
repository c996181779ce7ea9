// C0 clock gate checks
